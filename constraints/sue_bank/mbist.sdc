# ============================================================================
# mbist.sdc
# Bank partition, memory BIST mode
# ============================================================================

# BIST runs on the core clock with scan off and the same boundary, so this
# mode reads the functional constraints unchanged.
source constraints/sue_bank/func.sdc
