#!/usr/bin/env bash
# scripts/spef_net_caps.py on SPEF files made up here, in a temporary folder: two files of the same
# clock nets compare; a file without *C_UNIT, one with an unreadable capacitance and one that lacks a
# clock net of the other each fail.
set -u
cd "$(dirname "$0")/.."
cases=$(mktemp -d)
trap 'rm -rf "$cases"' EXIT
cat > "$cases/base.spef" <<'SPEF'
*SPEF "IEEE 1481-1998"
*C_UNIT 1 PF
*NAME_MAP
*1 clknet_1_0_0_clk
*2 clknet_1_1_0_clk
*3 data_net
*D_NET *1 0.144
*END
*D_NET *2 0.010
*END
*D_NET *3 0.5
*END
SPEF
sed 's/0\.144/0.154/' "$cases/base.spef" > "$cases/more.spef"
sed '/^\*C_UNIT/d' "$cases/base.spef" > "$cases/no_unit.spef"
sed 's/0\.010/x/' "$cases/base.spef" > "$cases/bad_value.spef"
sed '/^\*2 /d; s/^\*D_NET \*2 /*D_NET *4 /' "$cases/base.spef" > "$cases/lost_net.spef"
status=0
expect() {
  local want="$1" file="$2" pattern="${3:-}" out code
  out=$(python3 scripts/spef_net_caps.py "$cases/base.spef" "$file" 2>&1); code=$?
  if { [ "$want" = pass ] && [ $code -eq 0 ] && echo "$out" | grep -q -- "$pattern"; } \
     || { [ "$want" = fail ] && [ $code -ne 0 ]; }; then
    echo "ok   $want $(basename "$file"): $(echo "$out" | tail -n 1)"
  else
    echo "MISS expected $want on $(basename "$file"), exit $code: $(echo "$out" | tail -n 1)"; status=1
  fi
}
expect pass "$cases/more.spef" "clknet_1_0_0_clk 144.00 to 154.00 fF (+10.00 fF)"
expect pass "$cases/base.spef" "more capacitance in the second file: 0, less: 0, same: 2"
expect fail "$cases/no_unit.spef"
expect fail "$cases/bad_value.spef"
expect fail "$cases/lost_net.spef"
exit $status
