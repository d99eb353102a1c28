#!/usr/bin/env bash
# usage: SIM_RUN=COMMAND assert_faults.sh FOLDER SOURCES...
# Each fault is a broken copy of one source, and its run must fail with the message of the check aimed at it.
set -u
out=$1
shift
sources=("$@")
top=nie_w128_tb
status=0
faults=0
caught=0
mkdir -p "$out"

# broken copy of FILE by EXPRESSION, run, expected MESSAGE
fault() {
  local name=$1 file=$2 expression=$3 message=$4
  local folder=$out/$name
  faults=$((faults + 1))
  mkdir -p "$folder"
  sed "$expression" "$file" > "$folder/$(basename "$file")"
  if cmp -s "$file" "$folder/$(basename "$file")"; then
    echo "FAIL  $name: the expression changed nothing in $file"
    status=1
    return
  fi
  local run=()
  for source in "${sources[@]}"; do
    if [ "$source" = "$file" ]; then
      run+=("$folder/$(basename "$file")")
    else
      run+=("$source")
    fi
  done
  $SIM_RUN --top $top "${run[@]}" +test=workload +period_ns=0.625 > "$folder/sim.log" 2>&1
  local exit_status=$?
  if [ $exit_status -ne 0 ] && grep -q "$message" "$folder/sim.log"; then
    caught=$((caught + 1))
    echo "pass  $name: fails with: $(grep -m1 "$message" "$folder/sim.log" | sed 's/^[^W]*W128/W128/')"
  else
    echo "FAIL  $name: ended with exit $exit_status and without '$message' (log $folder/sim.log)"
    status=1
  fi
}

store=rtl/nie_w128/nie_weight_store.sv
wrapper=rtl/nie_w128/nie_wgt_ram.sv

# unbroken sources
$SIM_RUN --top $top "${sources[@]}" +test=workload +period_ns=0.625 > "$out/clean.log" 2>&1
if [ $? -eq 0 ] && grep -q '^BENCH PASS' "$out/clean.log" && ! grep -q 'W128 cycle' "$out/clean.log"; then
  echo "pass  clean: +test=workload passes on the unbroken sources"
else
  echo "FAIL  clean: +test=workload fails on the unbroken sources (log $out/clean.log)"
  status=1
fi

# ready held low for a read as well
fault ready_for_read $store \
  's/mem_ready \&\& !loaded_q \&\& !complete;/mem_ready \&\& !loaded_q \&\& !complete \&\& !rd_valid_next;/' \
  "wgt_ready .*, expected"

# one access a cycle: a write over a read, quarter 2's address bit 6 inverted, a held write left unclocked
fault write_over_read $store \
  's/assign mem_write = (write_q || held_q) \&\& !rd_valid;/assign mem_write = write_q || held_q;/' \
  "a write meets the read"
fault quarter_address $wrapper "s/\.addr_in (addr)/.addr_in (q == 2 ? addr ^ 7'h40 : addr)/" \
  "quarter 2 has"
fault held_unclocked $store 's/ || (write_q \&\& rd_valid);/;/' \
  "memory clock enable 0 with ce 1"

# read data: quarter 3 never clocked, the broadcast word loaded in every cycle
fault quarter_gate $wrapper 's/\.en     (clock_enable)/.en     (clock_enable \&\& q != 3)/' \
  "read data .*, last written"
fault broadcast_always $store "s/loaded_word_q <= {4{rd_valid}};/loaded_word_q <= 4'hF;/" \
  "broadcast word"

# schedule: antenna 0 read twice, a held write dropped, a word written to the active set
fault reads_back_to_back rtl/nie_front_end.sv \
  "s/rd_valid_q <= use_sample;/rd_valid_q <= use_sample || (rd_valid_q \&\& rd_addr_q == 6'd0);/" \
  "reads in two consecutive cycles"
fault held_write_lost $store 's/held_q  <= write_q \&\& rd_valid;/held_q  <= 1'"'"'b0;/' \
  "was not written in time"
fault wrong_set $store 's/write_set_q     <= idle;/write_set_q     <= !idle;/' \
  "write of word"

# first beat register loaded while its word waits
fault first_beat_moves $store \
  's/if (taken \&\& !beats_q\[0\]) begin/if ((taken \&\& !beats_q[0]) || (write_q \&\& rd_valid)) begin/' \
  "first beat register changed"

# held writes: a run named workload that drives the arithmetic run, which holds no write
fault no_held_writes tb/nie_tb.sv 's/"workload": runs.test_workload();/"workload": runs.test_arith();/' \
  "no write was held behind a read"

echo "$caught of $faults faults caught by their own check"
exit $status
