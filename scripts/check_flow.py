"""CI gate on one saved stage of the flow: reads the log of scripts/flow_checks.tcl and fails on an unmatched or missing
constraint, an illegal placement, an open supply, an unrouted net, router DRC markers, overflow or negative slack,
unless signoff/pending lists the item under its own key. The level's sign-off configuration names the inputs that may
go unread."""
import pathlib
import re
import sys
import tomllib

log_path, pending_path, config_path = (pathlib.Path(name) for name in sys.argv[1:4])
extra = [pathlib.Path(name) for name in sys.argv[4:]]
text = log_path.read_text(errors="replace")
if "CHECK done" not in text:
    sys.exit(f"{log_path}: the stage check did not finish")

metrics = dict(re.findall(r"^METRIC (\S+) (\S+)$", text, re.M))
for path in extra:
    metrics.update(re.findall(r"^METRIC (\S+) (\S+)$", path.read_text(errors="replace"), re.M))

pending = {}
for line in pending_path.read_text().splitlines() if pending_path.exists() else []:
    if line.strip() and not line.startswith("#"):
        key, _, reason = line.partition(" ")
        pending[key] = reason.strip()


def number(name):
    if name not in metrics:
        sys.exit(f"{log_path}: no figure {name}")
    try:
        return float(metrics[name])
    except ValueError:
        sys.exit(f"{log_path}: figure {name} is not a number: {metrics[name]}")


setup = re.search(r"CHECK begin check_setup\n(.*?)CHECK end check_setup", text, re.S)
if not setup:
    sys.exit(f"{log_path}: no check_setup section")
bound = set(re.findall(r"^BOUND (?:port|endpoint) (\S+)$", text, re.M))
# an input that drives nothing is no endpoint, if sign-off's configuration allows it as an unread input
config = tomllib.loads(config_path.read_text())
allowed = {name for entry in config.get("allow", []) if entry.get("what") == "unread_input" for name in entry.get("names", [])}
bound |= set(re.findall(r"^UNREAD port (\S+)$", text, re.M)) & allowed
unconstrained = []
for header, names in re.findall(r"^(Warning: .*)\n((?:  .*\n)*)", setup[1], re.M):
    left = [name.strip() for name in names.splitlines() if name.strip() not in bound]
    if left or not names:
        unconstrained.append(f"{header} ({', '.join(left[:5])})")
unmatched = re.findall(r"^\[WARNING STA-(?:0363|0364|0365|0366|0367|0471)\].*$", text, re.M)

items = [
    ("flow_constraints", len(unmatched) == 0, f"{len(unmatched)} constraints match nothing"),
    ("flow_unconstrained", not unconstrained, "; ".join(unconstrained) or "check_setup is clean"),
    ("flow_placement", number("placement_illegal") == 0, "check_placement"),
    ("flow_supply", all(number(name) == 0 for name in metrics if name.startswith("supply_open_")),
     ", ".join(f"{name} {metrics[name]}" for name in metrics if name.startswith("supply_open_")) or "not yet placed on rows"),
    ("flow_unrouted", number("unrouted_nets") == 0, f"{metrics.get('unrouted_nets')} nets without wires"),
]
setup_wns = min(number("setup_wns_slow_ps"), number("setup_wns_fast_ps"))
items.append(("flow_setup_slack", setup_wns >= 0, f"worst setup slack {setup_wns} ps ({metrics.get('parasitics')} parasitics)"))
if metrics.get("clock_tree") == "built":
    hold_wns = min(number("hold_wns_slow_ps"), number("hold_wns_fast_ps"))
    items.append(("flow_hold_slack", hold_wns >= 0, f"worst hold slack {hold_wns} ps"))
if "overflow" in metrics:
    items.append(("flow_overflow", number("overflow") == 0, f"global route overflow {metrics['overflow']}"))
if "router_drc" in metrics:
    items.append(("flow_router_drc", number("router_drc") == 0, f"{metrics['router_drc']} router DRC markers"))

failed = 0
for key, ok, figure in items:
    if ok:
        print(f"pass     {key}: {figure}")
    elif key in pending:
        print(f"pending  {key}: {figure} ({pending[key]})")
    else:
        print(f"FAIL     {key}: {figure}")
        failed += 1
print(f"note     utilization {number('utilization_pct')}% of the rows with the spare cells, "
      f"{number('utilization_without_spares_pct')}% without them")
for key in pending:
    if key.startswith("flow_") and all(key != item[0] or item[1] for item in items):
        print(f"note     {key} is listed in {pending_path} but nothing fails under it")
sys.exit(1 if failed else 0)
