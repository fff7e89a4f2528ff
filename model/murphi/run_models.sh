#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIME_LIMIT:-300}
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd) || exit 1
summary=$out/summary.txt
: > "$summary"
failures=0

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed" | tee -a "$summary"
    exit 1
  fi
done

# run NAME MODEL EXPECT [CONST=VALUE ...]
# EXPECT is "pass" or the text of the error that the run must report.
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local dir=$out/$name
  mkdir -p "$dir"
  cp "$here/$model" "$dir/model.m"
  local setting
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $key: " "$dir/model.m"; then
      echo "FAIL $name: no constant $key in $model" | tee -a "$summary"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$dir/model.m"
  done

  # a single thread searches breadth first, so a counterexample is a shortest one
  local count=$threads
  [ "$expect" = pass ] || count=1
  if ! rumur --threads "$count" --output "$dir/checker.c" "$dir/model.m" > "$dir/rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model" | tee -a "$summary"
    failures=$((failures + 1))
    return
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$dir/checker" "$dir/checker.c" -lpthread > "$dir/gcc.log" 2>&1; then
    echo "FAIL $name: the checker did not compile" | tee -a "$summary"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS code
  timeout "$limit" "$dir/checker" > "$dir/result.txt" 2>&1
  code=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .* rules fired.*/\1/p' "$dir/result.txt" | tail -n 1)
  local found
  found=$(awk '/error trace for the error/ { getline; getline; sub(/^[[:space:]]+/, ""); print; exit }' "$dir/result.txt")

  if [ "$code" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s" | tee -a "$summary"
    failures=$((failures + 1))
    return
  fi
  if [ -z "$states" ]; then
    echo "FAIL $name: the checker printed no state count (exit $code)" | tee -a "$summary"
    failures=$((failures + 1))
    return
  fi

  # counterexample with the fired rules and the variables that each one changed
  awk '/^Rule .* fired/ || /^Startstate/ { sub(/ fired\.$/, ""); printf "\n%s\n ", $0; next }
       /End of the error trace/ { exit }
       /Undefined/ || /^-+$/ { next }
       /^[a-z_]+[][a-z_0-9.]*:/ { printf " %s", $0 }' "$dir/result.txt" > "$dir/trace.txt"

  if [ "$expect" = pass ]; then
    if [ "$code" -eq 0 ] && grep -q "No error found" "$dir/result.txt"; then
      echo "PASS $name: $states states, $seconds s" | tee -a "$summary"
    else
      echo "FAIL $name: $found ($states states, $seconds s)" | tee -a "$summary"
      failures=$((failures + 1))
    fi
  else
    if [ "$code" -ne 0 ] && grep -qF "$expect" "$dir/result.txt"; then
      echo "PASS $name: fails as expected with \"$expect\" ($states states, $seconds s)" | tee -a "$summary"
    else
      echo "FAIL $name: expected \"$expect\", got exit $code: $found" | tee -a "$summary"
      failures=$((failures + 1))
    fi
  fi
}

# MESSAGE MODEL
# The runs of the rules before release 1.1 leave early start markers out, which keeps their
# counterexamples as they were and their time short.
run messages harq_messages.m pass
no_markers="MARKERS_IN_FLIGHT=false MARKERS_BEFORE_CHIP0=false"
run messages_rule_before_review harq_messages.m "combining mixes two packets" SPEC_RULE=false $no_markers
run messages_three_misses harq_messages.m "combining mixes two packets" SILENT_MISSES=3 $no_markers
run messages_no_table_clear harq_messages.m "combining mixes data of two table entries" \
  CLEAR_ON_TABLE_WRITE=false $no_markers
run messages_unprocessed_unseen harq_messages.m "combining mixes two packets" \
  UNPROCESSED_REACH_BACK_END=false $no_markers
run messages_decision_after_pass harq_messages.m "still waits for its decision" \
  DECISION_DURING_PASS=false $no_markers
run messages_newest_fill_bank harq_messages.m "does not own" FILL_BANKS_IN_ORDER=false $no_markers

# EARLY START MARKERS ON THE RULES OF RELEASE 1.0, AND TWO WAYS TO HOLD THE CUT STATE
run messages_release_10 harq_messages.m "a TTI is decided twice" RELEASE_11=false
run messages_release_10_in_flight harq_messages.m "no symbol bank while no pass is stalled" \
  RELEASE_11=false MARKERS_BEFORE_CHIP0=false
run messages_release_10_in_flight_dtx harq_messages.m "no symbol bank while no pass is stalled" \
  RELEASE_11=false MARKERS_BEFORE_CHIP0=false CUT_DECODED_AS_DATA=false
run messages_release_10_cut_data harq_messages.m "combining mixes two packets" \
  RELEASE_11=false MARKERS_BEFORE_CHIP0=false DROP_CHECK=false
run messages_one_cut_flag harq_messages.m "the cut state reaches the decision of another TTI" \
  ONE_CUT_FLAG=true
run messages_cut_bank_at_hand_over harq_messages.m "no symbol bank while no pass is stalled" \
  CUT_BANK_AT_HAND_OVER=true

# CYCLE MODEL
run pipeline harq_pipeline.m pass
run pipeline_short_lookup harq_pipeline.m pass LOOKUP_STAGES=2 CLEAR_WINS=true
run pipeline_write_in_lookup harq_pipeline.m "combining mixes data of two table entries" \
  HOLD_TABLE_WRITE=false
run pipeline_write_in_short_lookup harq_pipeline.m "combining mixes data of two table entries" \
  HOLD_TABLE_WRITE=false LOOKUP_STAGES=2
run pipeline_write_in_short_lookup_clear_wins harq_pipeline.m pass \
  HOLD_TABLE_WRITE=false LOOKUP_STAGES=2 CLEAR_WINS=true
run pipeline_allocate_on_current harq_pipeline.m "disagree on whether a TTI is written" \
  ALLOCATE_ON_REGISTERED=false
run pipeline_bubbles_on_stall harq_pipeline.m "HARQ macro asked to read and write in one cycle" \
  RMW_HOLDS_ON_STALL=false
run pipeline_pass_overlaps_drain harq_pipeline.m "HARQ macro asked to read and write in one cycle" \
  PASS_WAITS_FOR_DRAIN=false
run pipeline_one_word harq_pipeline.m "HARQ word read while its write is still in the pipeline" \
  WORDS=1 PASS_WAITS_FOR_DRAIN=false

echo "$failures failing runs" | tee -a "$summary"
[ "$failures" -eq 0 ]
