#!/bin/bash
# Writes a stricter copy of the kit's antenna deck (used at run time, never
# committed): a driver or diode counts for a gate only where the metals up to
# the layer being judged join it to the gate, and every gate is held to the
# rule without a diode (Ant.b, Ant.d). The kit's own deck counts a diode that
# only a higher metal joins, so that a long wire reaching a gate before its
# diode passes there. Usage: strict_antenna_deck.sh OUT.drc
set -euo pipefail
out=${1:?usage: strict_antenna_deck.sh OUT.drc}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$decks/antenna.drc" || { echo "strict_antenna_deck: no $decks/antenna.drc"; exit 1; }
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out"
# Each of the four edits must have taken; a changed deck stops here.
for expected in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
  grep -qF "$expected" "$out" || { echo "strict_antenna_deck: the kit's deck changed; no line with: $expected"; rm -f "$out"; exit 1; }
done
