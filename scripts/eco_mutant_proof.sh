#!/usr/bin/env bash
# Formal equivalence of hand-made mutants of the scale enable with release 1.3
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

inputs=tests/eco_mutants
seconds=${ECO_MUTANT_TIMEOUT:-1800}

# With --fault every listed mutant must be shown to differ, otherwise every
# one must be proved equivalent.
list=$inputs/equivalent.txt
expect=equivalent
work=${ECO_MUTANT_WORK:-build/checks/eco_mutants}/proof
if [ "${1:-}" = "--fault" ]; then
  list=$inputs/visible.txt
  expect=differs
  work=${ECO_MUTANT_WORK:-build/checks/eco_mutants}/fault
  shift
fi
[ $# -eq 0 ] || { echo "usage: $0 [--fault]"; exit 1; }

fail() {
  echo "MUTANT PROOF FAIL: $*"
  exit 1
}

for tool in sby yosys yosys-abc z3 patch; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$list" $inputs/equivalence.sby $inputs/cells.sv $inputs/sigma_macro.v $inputs/side.sv $inputs/miter.v; do
  [ -f "$file" ] || fail "missing input $file"
done

# release 1.3, patched as eco-rtl does
rm -rf "$work"
mkdir -p "$work/release"
cp -r rtl tb "$work/release"
patches=(eco/*_rtl.patch eco/*_tb.patch)
for patch in "${patches[@]}"; do
  [ -f "$patch" ] || fail "missing ECO patch $patch"
  patch -p1 --batch --forward --no-backup-if-mismatch --quiet -d "$work/release" < "$patch" \
    || fail "$patch does not apply"
done

# one proof per mutant
names=()
while read -r name patch level; do
  case "$name" in ''|'#'*) continue ;; esac
  [ -n "$level" ] || fail "$list: no level for $name"
  case "$level" in
    normalizer)          defines="" ;;
    bank_normalizer)     defines="-DWITH_BANK" ;;
    normalizer_max)      defines="-DWITH_MAX" ;;
    bank_normalizer_max) defines="-DWITH_BANK -DWITH_MAX" ;;
    *) fail "$list: unknown level $level for $name" ;;
  esac
  [ -f "$inputs/$patch" ] || fail "missing mutant patch $inputs/$patch"

  job=$work/$name
  mkdir -p "$job/released" "$job/mutant"
  cp -r "$work/release/rtl" "$job/released"
  cp -r "$work/release/rtl" "$job/mutant"
  patch -p1 --batch --forward --no-backup-if-mismatch --quiet -d "$job/mutant" < "$inputs/$patch" \
    || fail "$patch does not apply to release 1.3"
  diff -rq "$job/released/rtl" "$job/mutant/rtl" > /dev/null && fail "$patch changes nothing"

  cp $inputs/cells.sv $inputs/sigma_macro.v $inputs/side.sv $inputs/miter.v "$job"

  # level defines on the reads of side.sv and miter.v
  sed -e "s/^aigsmt z3$/aigsmt z3\ntimeout $seconds/" \
      -e "s/ side\.sv --top eco_side$/ side.sv${defines:+ $defines} --top eco_side/" \
      -e "s/^read_verilog -formal miter\.v$/read_verilog -formal${defines:+ $defines} miter.v/" \
      $inputs/equivalence.sby > "$job/equivalence.sby"
  if [ -n "$defines" ] && [ "$(grep -c -F -e " $defines " "$job/equivalence.sby")" -ne 3 ]; then
    fail "$inputs/equivalence.sby does not read side.sv twice and miter.v once"
  fi
  echo "$level" > "$job/level"
  names+=("$name")
done < "$list"
[ ${#names[@]} -gt 0 ] || fail "$list lists no mutant"

# Each mutant gets an unbounded proof (abc pdr) and a bounded search for a
# difference (abc bmc3) side by side. The first decisive answer stops the other.
declare -A task_pid=()
for name in "${names[@]}"; do
  for task in proof search; do
    (cd "$work/$name" && exec sby -f equivalence.sby "$task" > "$task.log" 2>&1) &
    task_pid[$name.$task]=$!
  done
done

status_of() {
  head -n 1 "$work/$1/equivalence_$2/status" 2> /dev/null | cut -d ' ' -f 1
}

declare -A verdict=()
decided=0
start=$(date +%s)
while [ $decided -lt ${#names[@]} ]; do
  sleep 5
  for name in "${names[@]}"; do
    [ -n "${verdict[$name]:-}" ] && continue
    proof=$(status_of "$name" proof)
    search=$(status_of "$name" search)
    if [ "$proof" = PASS ] && [ "$search" = FAIL ]; then
      verdict[$name]=undecided
    elif [ "$proof" = PASS ]; then
      verdict[$name]=equivalent
    elif [ "$proof" = FAIL ] || [ "$search" = FAIL ]; then
      verdict[$name]=differs
    elif [ -n "$proof" ] && [ -n "$search" ]; then
      verdict[$name]=undecided
    elif ! kill -0 "${task_pid[$name.proof]}" 2> /dev/null && ! kill -0 "${task_pid[$name.search]}" 2> /dev/null; then
      verdict[$name]=undecided
    else
      continue
    fi
    kill "${task_pid[$name.proof]}" "${task_pid[$name.search]}" 2> /dev/null
    decided=$(( decided + 1 ))
    echo "$name decided after $(( $(date +%s) - start )) s"
  done
done
wait

# verdicts
wrong=0
for name in "${names[@]}"; do
  job=$work/$name
  proof=$(status_of "$name" proof)
  search=$(status_of "$name" search)
  echo "$name: level $(cat "$job/level"), abc pdr ${proof:-stopped}, abc bmc3 to 40 steps ${search:-stopped}"
  case "${verdict[$name]}" in
    differs)
      for task in proof search; do
        [ "$(status_of "$name" $task)" = FAIL ] || continue
        grep -h -E "failed assertion|counterexample trace" "$job/$task.log" \
          | sed -e 's/^.*summary: */  /' -e "s|trace: |trace: $job/|"
        break
      done
      ;;
    undecided)
      [ "$search" = PASS ] && echo "  bounded only: no difference within 40 steps"
      echo "  logs $job/proof.log and $job/search.log"
      ;;
  esac
  echo "PROOF $name ${verdict[$name]}"
  [ "${verdict[$name]}" = "$expect" ] || wrong=$(( wrong + 1 ))
done

if [ $wrong -ne 0 ]; then
  echo "MUTANT PROOF FAIL: $wrong of ${#names[@]} not $expect"
  exit 1
fi
echo "MUTANT PROOF PASS: ${#names[@]} of ${#names[@]} $expect"
