#!/usr/bin/env bash
# Content keys of the build's stages (flow.mk).
#
# A stage's key is the SHA-1 of its settings (thread count and the like), of
# every committed file it reads and of the outputs that its upstream stages
# recorded in their stamps, so that it depends on content and never on
# dates. Its stamp, written only when the stage ends, holds that key and the
# SHA-1 of each file it made:
#
#   stage NAME
#   key SHA1
#   time START END SECONDS
#   out PATH SHA1
#
# Paths are relative to the checkout, so that a new checkout on the same
# build folder gives the same keys.
#
#   stage.sh state NAME STAMP UPSTREAM_STALE SETTINGS -- FILES -- UPSTREAM_STAMPS -- OUTPUTS
#       prints nothing when the stamp holds the current key and every output
#       exists, else why the stage has to run (upstream, missing, changed)
#   stage.sh run NAME STAMP REASON DRY COMMAND SETTINGS -- FILES -- UPSTREAM_STAMPS -- OUTPUTS
#       runs COMMAND unless the stamp holds the key computed now (an upstream
#       stage that ran again may have made the same outputs), then writes the
#       stamp; with DRY set it only says what it would do
#   stage.sh selftest
#       the key and state logic on a scratch folder, which must notice a
#       changed file, a changed upstream output and a missing output
set -u
cd "$(dirname "$0")/.."

die() {
  echo "stage.sh: $*" >&2
  exit 2
}

# Splits "SETTINGS -- FILES -- UPSTREAM -- OUTPUTS" into arrays
parse_lists() {
  settings=$1
  shift
  [ "${1:-}" = "--" ] || die "expected -- after the settings"
  shift
  files=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do files+=("$1"); shift; done
  [ "${1:-}" = "--" ] || die "expected -- after the files"
  shift
  upstream=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do upstream+=("$1"); shift; done
  [ "${1:-}" = "--" ] || die "expected -- after the upstream stamps"
  shift
  outputs=("$@")
}

# The key; fails on a file or upstream stamp that is missing
compute_key() {
  {
    echo "settings $settings"
    local path listed
    for path in "${files[@]}"; do
      if [ -d "$path" ]; then
        listed=$(find "$path" -type f | LC_ALL=C sort) || return 1
        [ -n "$listed" ] || { echo "stage.sh: $path holds no file" >&2; return 1; }
        tr '\n' '\0' <<< "$listed" | xargs -0 sha1sum || return 1
      elif [ -f "$path" ]; then
        sha1sum "$path" || return 1
      else
        echo "stage.sh: input $path is missing" >&2
        return 1
      fi
    done
    for path in "${upstream[@]}"; do
      [ -f "$path" ] || { echo "stage.sh: upstream stamp $path is missing" >&2; return 1; }
      echo "upstream $(sed -n 's/^stage //p' "$path")"
      grep '^out ' "$path" || { echo "stage.sh: $path records no output" >&2; return 1; }
    done
  } > "$keyfile" || return 1
  sha1sum < "$keyfile" | cut -d ' ' -f 1
}

# True when the stamp holds KEY and every output exists
stamp_current() {
  local stamp=$1 key=$2 output
  [ -f "$stamp" ] || return 1
  grep -qx "key $key" "$stamp" || return 1
  for output in "${outputs[@]}"; do
    [ -e "$output" ] || return 1
  done
}

keyfile=$(mktemp "${TMPDIR:-/tmp}/stage_key.XXXXXX")
trap 'rm -f "$keyfile"' EXIT

command=${1:-}
shift || true
case "$command" in
  state)
    [ $# -ge 4 ] || die "state needs NAME STAMP UPSTREAM_STALE SETTINGS"
    name=$1 stamp=$2 upstream_stale=$3
    shift 3
    parse_lists "$@"
    if [ -n "$upstream_stale" ]; then
      echo upstream
      exit 0
    fi
    if [ ! -f "$stamp" ]; then
      echo missing
      exit 0
    fi
    key=$(compute_key) || { echo unreadable; exit 0; }
    stamp_current "$stamp" "$key" || echo changed
    ;;
  run)
    [ $# -ge 6 ] || die "run needs NAME STAMP REASON DRY COMMAND SETTINGS"
    name=$1 stamp=$2 reason=$3 dry=$4 run_command=$5
    shift 5
    parse_lists "$@"
    if [ -n "$dry" ] && [ "$reason" = upstream ]; then
      echo "stage $name: would run (an upstream stage runs first)"
      exit 0
    fi
    key=$(compute_key) || die "stage $name: no key (an input is missing)"
    if stamp_current "$stamp" "$key"; then
      echo "stage $name: key $key unchanged, kept"
      exit 0
    fi
    if [ -n "$dry" ]; then
      echo "stage $name: would run (${reason:-changed}; key $key)"
      exit 0
    fi
    echo "stage $name: runs (${reason:-changed}; key $key) at $(date -u +%H:%M:%S)"
    rm -f "$stamp"
    start=$(date -u +%s)
    bash -c "$run_command" || { echo "stage $name: FAILED" >&2; exit 1; }
    end=$(date -u +%s)
    for output in "${outputs[@]}"; do
      [ -f "$output" ] || { echo "stage $name: FAILED, output $output is missing" >&2; exit 1; }
    done
    mkdir -p "$(dirname "$stamp")"
    {
      echo "stage $name"
      echo "key $key"
      echo "time $(date -u -d "@$start" +%Y-%m-%dT%H:%M:%SZ) $(date -u -d "@$end" +%Y-%m-%dT%H:%M:%SZ) $((end - start))"
      for output in "${outputs[@]}"; do
        echo "out $output $(sha1sum "$output" | cut -d ' ' -f 1)"
      done
    } > "$stamp.new"
    mv "$stamp.new" "$stamp"
    echo "stage $name: ended in $((end - start)) s"
    sed -n 's/^out /stage '"$name"': sha1 /p' "$stamp" | awk '{print $1, $2, $3, $5, $4}'
    ;;
  selftest)
    scratch=$(mktemp -d "${TMPDIR:-/tmp}/stage_selftest.XXXXXX")
    trap 'rm -rf "$scratch" "$keyfile"' EXIT
    mkdir -p "$scratch/in" "$scratch/stamps"
    echo one > "$scratch/in/a.tcl"
    failures=0
    expect() {
      if [ "$1" = "$2" ]; then
        echo "selftest stage: $3: '$1' as expected"
      else
        echo "selftest stage: $3: '$1', expected '$2'"
        failures=$((failures + 1))
      fi
    }
    up="$scratch/stamps/up.stamp"
    down="$scratch/stamps/down.stamp"
    "$0" run up "$up" missing "" "echo made > $scratch/up.odb" t=1 -- "$scratch/in" -- -- "$scratch/up.odb" > /dev/null
    "$0" run down "$down" missing "" "echo made > $scratch/down.odb" t=1 -- "$scratch/in/a.tcl" -- "$up" -- "$scratch/down.odb" > /dev/null
    expect "$("$0" state up "$up" "" t=1 -- "$scratch/in" -- -- "$scratch/up.odb")" "" "unchanged stage"
    expect "$("$0" state down "$down" "" t=1 -- "$scratch/in/a.tcl" -- "$up" -- "$scratch/down.odb")" "" "unchanged downstream stage"
    expect "$("$0" state up "$up" "" t=2 -- "$scratch/in" -- -- "$scratch/up.odb")" changed "changed setting"
    echo two > "$scratch/in/a.tcl"
    expect "$("$0" state up "$up" "" t=1 -- "$scratch/in" -- -- "$scratch/up.odb")" changed "changed line in an input"
    expect "$("$0" run up "$up" changed "" "echo made > $scratch/up.odb" t=1 -- "$scratch/in" -- -- "$scratch/up.odb" | head -n 1 | cut -d ' ' -f 3)" runs "stage run again"
    # The upstream stage made the same output: only the changed input reruns the downstream one
    expect "$("$0" state down "$down" "" t=1 -- "$scratch/in/a.tcl" -- "$up" -- "$scratch/down.odb")" changed "downstream input changed"
    echo one > "$scratch/in/a.tcl"
    expect "$("$0" state down "$down" "" t=1 -- "$scratch/in/a.tcl" -- "$up" -- "$scratch/down.odb")" "" "upstream ran again with the same output"
    "$0" run up "$up" changed "" "echo other > $scratch/up.odb" t=2 -- "$scratch/in" -- -- "$scratch/up.odb" > /dev/null
    expect "$("$0" state down "$down" "" t=1 -- "$scratch/in/a.tcl" -- "$up" -- "$scratch/down.odb")" changed "upstream output changed"
    rm "$scratch/down.odb"
    expect "$("$0" state down "$down" "" t=1 -- "$scratch/in/a.tcl" -- "$up" -- "$scratch/down.odb")" changed "output missing"
    expect "$("$0" state down "$scratch/stamps/none.stamp" "" t=1 -- "$scratch/in/a.tcl" -- "$up" -- "$scratch/down.odb")" missing "no stamp"
    expect "$("$0" state down "$down" "x" t=1 -- "$scratch/in/a.tcl" -- "$up" -- "$scratch/down.odb")" upstream "upstream stale"
    expect "$("$0" state down "$down" "" t=1 -- "$scratch/in/none.tcl" -- "$up" -- "$scratch/down.odb" 2> /dev/null)" unreadable "missing input"
    "$0" run bad "$scratch/stamps/bad.stamp" missing "" "true" t=1 -- "$scratch/in" -- -- "$scratch/bad.odb" > /dev/null 2>&1
    expect "$? $(test -f "$scratch/stamps/bad.stamp" && echo stamped || echo unstamped)" "1 unstamped" "stage without its output"
    "$0" run bad "$scratch/stamps/bad.stamp" missing "" "false" t=1 -- "$scratch/in" -- -- "$scratch/bad.odb" > /dev/null 2>&1
    expect "$? $(test -f "$scratch/stamps/bad.stamp" && echo stamped || echo unstamped)" "1 unstamped" "failing stage"
    if [ "$failures" -eq 0 ]; then
      echo "PASS selftest-stage"
    else
      echo "FAIL selftest-stage: $failures cases"
      exit 1
    fi
    ;;
  *)
    die "usage: stage.sh state|run|selftest ..."
    ;;
esac
