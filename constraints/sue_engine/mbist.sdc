# ============================================================================
# mbist.sdc
# Top level, memory BIST mode
# ============================================================================

# BIST runs on the core clock with scan off, started from the register port
# or mbist_start, so this mode reads the functional constraints unchanged.
source constraints/sue_engine/func.sdc
