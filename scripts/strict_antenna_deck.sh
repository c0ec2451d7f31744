#!/bin/sh
# =============================================================================
# strict_antenna_deck.sh    The kit's antenna deck, counting each diode and
#                           driver only from the metal layer that joins it
# =============================================================================
#
# Writes to stdout a copy of the kit's KLayout antenna deck with three
# changes. The kit's deck takes a gate as protected on every layer once any
# diffusion joins its net on the top metal, so a gate that a driver or diode
# joins only through a higher layer passes at the lower ones. The copy:
#   - drops that flag (has_diode is 0 for every gate, so each gate is held
#     to the ratios without a diode, 200 for metal and 20 for vias);
#   - counts a layer's area for a gate only where no diffusion of more than
#     0.16 um2 is joined to it through that layer and those below;
#   - reads its rule values from the kit's folder.
# The copy is made at run time and not kept in the repository.
#
#   sh scripts/strict_antenna_deck.sh > strict.drc

set -e
decks="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
if [ ! -f "$decks/antenna.drc" ]; then
  echo "strict_antenna_deck.sh: no antenna deck in $decks" >&2
  exit 1
fi
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "${TMPDIR:-/tmp}/strict_antenna.$$"
# Each of the three edits must have taken
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
  if ! grep -q -F "$pattern" "${TMPDIR:-/tmp}/strict_antenna.$$"; then
    echo "strict_antenna_deck.sh: the kit's deck has changed; edit not made: $pattern" >&2
    rm -f "${TMPDIR:-/tmp}/strict_antenna.$$"
    exit 1
  fi
done
cat "${TMPDIR:-/tmp}/strict_antenna.$$"
rm -f "${TMPDIR:-/tmp}/strict_antenna.$$"
