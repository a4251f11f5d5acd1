# ============================================================================
# Makefile            Model checks run from this folder
# ============================================================================

include Makefile.inc
