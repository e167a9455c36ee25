#!/usr/bin/env bash
# Flow inputs of the ECO's base against release 1.3's.
#   bash eco/base_inputs.sh write   writes eco/base_inputs.txt from this tree (run at the release commit)
#   bash eco/base_inputs.sh check   fails unless this tree's flow inputs equal the list: the same files, each with
#                                   the same content
# The flow inputs are design.json and every committed file under rtl, constraints and flow: all that the release's
# make reads to build its database.
set -euo pipefail
cd "$(dirname "$0")/.."
list=eco/base_inputs.txt

inputs() {
  if git rev-parse --is-inside-work-tree > /dev/null 2>&1; then
    git ls-files -- design.json rtl constraints flow
  else
    find design.json rtl constraints flow -type f
  fi | LC_ALL=C sort
}

case "${1:-check}" in
  write)
    {
      echo "# Flow inputs of release 1.3, written by eco/base_inputs.sh write; sha256 and path"
      inputs | xargs sha256sum
    } > "$list"
    echo "base inputs: $(grep -vc '^#' "$list") files written to $list"
    ;;
  check)
    released=$(grep -v '^#' "$list" | awk '{print $2}')
    present=$(inputs)
    if [ "$released" != "$present" ]; then
      echo "base inputs: the flow's files differ from release 1.3's list:"
      diff <(echo "$released") <(echo "$present") | grep '^[<>]' | head -n 10
      exit 1
    fi
    if ! grep -v '^#' "$list" | sha256sum --check --quiet; then
      echo "base inputs: a flow input differs from release 1.3's"
      exit 1
    fi
    echo "base inputs: $(echo "$present" | wc -l) flow inputs equal release 1.3's"
    ;;
  *)
    echo "usage: bash eco/base_inputs.sh write|check" >&2
    exit 2
    ;;
esac
