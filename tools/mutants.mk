# Tool command of the mutant checks
# Kept apart from tools.mk, which every layout stage counts among its inputs.

# Equivalence of a changed unit with the original
UNIT_EQUIV = bash tools/equiv_unit.sh
