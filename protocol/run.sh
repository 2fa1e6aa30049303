#!/bin/sh
# Model-checks the scheduler and bank pipe models; "run.sh mutants" checks that each rule is needed
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${PROTOCOL_BUILD:-$here/../build/protocol}
mkdir -p "$out"

# Generate, compile and run one checker, with a five-minute limit
check() {
  name=$1
  source=$2
  rumur --quiet --deadlock-detection stuck --threads 4 --output "$out/$name.c" "$source"
  cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c"
  status=0
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "$name: timeout"
    return 1
  fi
  return "$status"
}

summary() {
  grep -h "states, " "$out/$1.log" | sed 's/^[[:space:]]*//'
}

# First error of a failed run
first_error() {
  grep -h -A2 "error trace for the error" "$out/$1.log" | sed -n 3p | sed 's/^[[:space:]]*//'
}

# Apply one substitution to a copy of a model, then expect the checker to stop with the given message
mutant() {
  model=$1
  name=$2
  substitution=$3
  message=$4
  perl -0pe "$substitution" "$here/$model.m" > "$out/$name.m"
  if cmp -s "$here/$model.m" "$out/$name.m"; then
    echo "FAIL $name: substitution did not apply"
    return 1
  fi
  if check "$name" "$out/$name.m"; then
    echo "FAIL $name: no error found"
    return 1
  fi
  found=$(first_error "$name")
  case "$found" in
    *"$message"*)
      echo "ok   $name: $found"
      ;;
    *)
      echo "FAIL $name: $found"
      return 1
      ;;
  esac
}

if [ "${1:-}" = mutants ]; then
  failures=0

  # Model A
  mutant scheduler no_marker_stack \
    's/  drain_marker := true;\n  drain_seq := 0;\n  next_seq := 0;\n  drain_state := DRAIN_HEADER;/  undefine drain_marker;\n  undefine drain_seq;\n  next_seq := 0;\n  drain_state := DRAIN_IDLE;/' \
    'every granted look reaches its stack exactly once' || failures=$((failures + 1))
  mutant scheduler no_wait_for_acknowledge_low \
    's/drain_state := DRAIN_ACK_LOW;/drain_state := DRAIN_IDLE;/' \
    'a second trailer before the acknowledge' || failures=$((failures + 1))
  mutant scheduler drain_with_window_running \
    's/!draining\[s\] & busy\[s\] = 0/!draining[s]/' \
    'a drained slot has no window' || failures=$((failures + 1))
  mutant scheduler sweep_without_marks \
    's/  if pending\[s\] then\n    if behind/  if table[s].state = OPEN then\n    if behind/' \
    'table agrees with the stacking rules in link order' || failures=$((failures + 1))
  mutant scheduler flush_during_sweep \
    's/EVENT_FLUSH & !sweeping/EVENT_FLUSH/' \
    'marks of a new burst only on open entries' || failures=$((failures + 1))
  mutant scheduler limit_record_lost \
    's/  finish_drain\(table\[s\]\);/  make_free(table[s]);/' \
    'table agrees with the stacking rules in link order' || failures=$((failures + 1))
  mutant scheduler flush_keeps_limit_record \
    's/    elsif table\[s\].state = CLOSED then\n      table\[s\].keeps_record := false;\n      reference\[s\].keeps_record := false;\n    elsif table\[s\].state = LIMIT_RECORD then\n      make_free\(table\[s\]\);\n      make_free\(reference\[s\]\);\n    end;\n  end;\n  consume_event/    elsif table[s].state = CLOSED then\n      reference[s].keeps_record := false;\n    elsif table[s].state = LIMIT_RECORD then\n      make_free(table[s]);\n      make_free(reference[s]);\n    end;\n  end;\n  consume_event/' \
    'table agrees with the stacking rules in link order' || failures=$((failures + 1))
  mutant scheduler stale_lookup \
    's/\n *invalidate_lookup\(s\);//g' \
    'a beam passed a footprint close' || failures=$((failures + 1))

  # Model B
  mutant bank_pipe grant_on_odd_cycle \
    's/if cycle % 2 != 0 then/if false then/' \
    'two users in one bank cycle' || failures=$((failures + 1))
  mutant bank_pipe spacing_below_window \
    's/SPACING: 8;/SPACING: 6;/' \
    'two lane words for one bank pipe' || failures=$((failures + 1))
  mutant bank_pipe second_window_reversed \
    's/next.word := bitrev\(beam\[b\].words_out\);/next.word := bitrev(b = 1 ? WORDS - 1 - beam[b].words_out : beam[b].words_out);/' \
    'a read met a write in flight to the same word' || failures=$((failures + 1))
  mutant bank_pipe drain_in_window_cycle \
    's/if draining & !stage2.valid & !stage5.valid & room then/if draining & room then/' \
    'two users in one bank cycle' || failures=$((failures + 1))
  mutant bank_pipe drain_before_window_done \
    's/state\[s\] = CLOSED & busy\[s\] = 0 then/state[s] = CLOSED then/' \
    'drain read a slot that still has a window' || failures=$((failures + 1))
  mutant bank_pipe first_look_adds \
    's/if stage4.first then/if false then/' \
    'each word holds the sum of its looks' || failures=$((failures + 1))

  if [ "$failures" -ne 0 ]; then
    echo "FAIL: $failures mutants not caught"
    exit 1
  fi
  echo "PASS: every mutant caught"
  exit 0
fi

for model in scheduler bank_pipe; do
  if check "$model" "$here/$model.m" && grep -q "No error found" "$out/$model.log"; then
    echo "PASS $model: $(summary "$model")"
  else
    tail -n 60 "$out/$model.log"
    echo "FAIL $model: $(first_error "$model")"
    exit 1
  fi
done
