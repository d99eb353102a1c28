"""Share of the M6 tracks over each memory that the pass-through bus takes in a routed DEF; fails above the limit.

The limit holds the share over each whole memory. The share of each band of a memory's height (5 um, the last band taking
any remainder under half a band) is reported beside it, since bits crowded into one part of a memory are not seen in the
whole memory's figure. Every net with M6 wire over a memory, the bus's and others, is counted and reported too.
"""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("limit", type=float, nargs="?", default=50.0)
parser.add_argument("--lef-dir", required=True, help="folder of the memories' LEF views")
parser.add_argument("--memories", nargs="+", required=True, metavar="KIND:COUNT")
args = parser.parse_args()
def_path = args.def_path
limit = args.limit

expected = {}
for entry in args.memories:
    kind, _, count = entry.partition(":")
    if not count.isdigit():
        sys.exit(f"unread memory count: {entry}")
    expected[kind] = int(count)
sizes = {}
for kind in expected:
    lef = open(os.path.join(args.lef_dir, f"{kind}.lef")).read()
    size = re.search(rf"^MACRO {kind}\b.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", lef, re.M | re.S)
    if not size:
        sys.exit(f"no SIZE of {kind} in its LEF")
    sizes[kind] = (float(size[1]), float(size[2]))

d=open(def_path).read()
units=int(re.search(r"UNITS DISTANCE MICRONS (\d+)",d)[1])
macros=[]
kinds = "|".join(re.escape(kind) for kind in expected)
for m in re.finditer(rf"^\s*- (\S+) ({kinds}) .*?\( (-?\d+) (-?\d+) \) (\w+)",d,re.M):
    name,master,x,y,o=m.groups(); w,h=sizes[master]
    if o in ('E','W','FE','FW'): w,h=h,w
    x=int(x)/units; y=int(y)/units
    macros.append((name,x,y,x+w,y+h))
found = {kind: sum(1 for m in re.finditer(rf"^\s*- \S+ {re.escape(kind)} ", d, re.M)) for kind in expected}
if found != expected:
    sys.exit("memories in the DEF: " + ", ".join(f"{found[kind]} {kind}" for kind in expected) + "; expected "
             + ", ".join(f"{count} {kind}" for kind, count in expected.items()))
nets=d[d.index("\nNETS "):d.index("END NETS")]
blocks={}
pins={}
for block in re.split(r"\n\s*- ",nets)[1:]:
    name=block.split()[0]
    blocks[name]=block
    conn=re.findall(r"\( (\S+) (\S+) \)",block.split("+ ROUTED")[0])
    for inst,pin in conn:
        pins.setdefault(inst,{})[pin]=name
# bus nets: from each west stage output through repeaters to the east stage input
bus=set()
frontier=[n for inst,p in pins.items() if inst.replace("\\","").startswith("u_pass.west_") for pin,n in p.items() if pin=="QN"]
while frontier:
    n=frontier.pop()
    if n in bus: continue
    bus.add(n)
    for inst,pin in re.findall(r"\( (\S+) (\S+) \)",blocks[n].split("+ ROUTED")[0]):
        if pin=="A" and "Y" in pins.get(inst,{}):
            frontier.append(pins[inst]["Y"])
print("bus nets", len(bus))
band_height=5.0
def bands(my0,my1):
    count=max(1,int((my1-my0)/band_height+0.5))
    edges=[my0+k*band_height for k in range(count)]+[my1]
    return list(zip(edges[:-1],edges[1:]))
busm={m[0]:set() for m in macros}
busb={(m[0],k):set() for m in macros for k in range(len(bands(m[2],m[4])))}
for n in bus:
    for seg in re.finditer(r"(?:ROUTED|NEW) M6 (?:\S+ )*?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)",blocks[n]):
        x1,y1,x2,y2=seg.groups(); x1=int(x1)/units; y1=int(y1)/units
        x2=x1 if x2=='*' else int(x2)/units; y2=y1 if y2=='*' else int(y2)/units
        for mn,mx0,my0,mx1,my1 in macros:
            if min(x1,x2)<mx1 and max(x1,x2)>mx0 and my0<y1<my1:
                busm[mn].add(n)
                for k,(b0,b1) in enumerate(bands(my0,my1)):
                    if b0<=y1<b1:
                        busb[(mn,k)].add(n)
# every net with M6 wire over each memory, bus or not, reported beside the bus's share
alln={m[0]:set() for m in macros}
for n,block in blocks.items():
    for seg in re.finditer(r"(?:ROUTED|NEW) M6 (?:\S+ )*?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)",block):
        x1,y1,x2,y2=seg.groups(); x1=int(x1)/units; y1=int(y1)/units
        x2=x1 if x2=='*' else int(x2)/units; y2=y1 if y2=='*' else int(y2)/units
        for mn,mx0,my0,mx1,my1 in macros:
            if min(x1,x2)<mx1 and max(x1,x2)>mx0 and my0<y1<my1:
                alln[mn].add(n)
worst=0
worst_band=(0,"",0,0,0,0)
for mn,mx0,my0,mx1,my1 in macros:
    tracks=int((my1-my0)/0.064)
    share=100*len(busm[mn])/tracks; worst=max(worst,share)
    band_shares=[]
    for k,(b0,b1) in enumerate(bands(my0,my1)):
        band_tracks=int((b1-b0)/0.064)
        band_share=100*len(busb[(mn,k)])/band_tracks
        band_shares.append(band_share)
        if band_share>worst_band[0]:
            worst_band=(band_share,mn.replace(chr(92),''),b0,b1,len(busb[(mn,k)]),band_tracks)
    print(f"{mn.replace(chr(92),''):32s} M6 tracks {tracks:4d}  bus nets over it {len(busm[mn]):4d} ({share:.0f}%)  "
          f"fullest {band_height:.0f} um band {max(band_shares):.0f}%  all nets {len(alln[mn]):4d} "
          f"({100*len(alln[mn])/tracks:.0f}%)")
if not macros or not bus:
    sys.exit("no memory or no pass-through net found in the DEF")
share,mn,b0,b1,count,tracks=worst_band
print(f"fullest band: {mn} from {b0:.2f} to {b1:.2f} um, {count} bus nets on {tracks} M6 tracks ({share:.0f}%)")
print(f"largest share of one memory's M6 tracks taken by the pass-through bus: {worst:.0f}% (at most {limit:.0f}%); "
      f"of one band {share:.0f}% (reported)")
sys.exit(1 if worst > limit else 0)
