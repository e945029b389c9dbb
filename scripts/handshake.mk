# ----------------------------------------------------------------------
# handshake.mk  Ring handshake bench and reset copy structural check
# ----------------------------------------------------------------------

HANDSHAKE_RTL       ?= rtl
HANDSHAKE_TESTS     ?=
HANDSHAKE_DIR       ?= build/handshake
RESET_COPIES_DIR    ?= build/reset_copies
HANDSHAKE_CASES_DIR ?= build/handshake_cases

.PHONY: handshake reset-copies handshake-cases

# Directed bench of the whole slice; HANDSHAKE_TESTS picks tests, default all four
handshake:
	@HANDSHAKE_DIR=$(HANDSHAKE_DIR) bash scripts/check_handshake.sh $(HANDSHAKE_RTL) $(HANDSHAKE_TESTS)

# Fan-out of each domain's reset synchronizer of the other domain's pin
reset-copies:
	@RESET_COPIES_DIR=$(RESET_COPIES_DIR) bash scripts/check_reset_copies.sh $(HANDSHAKE_RTL)

# The previous RTL and a renamed synchronizer, which both checks must fail
handshake-cases:
	@HANDSHAKE_CASES_DIR=$(HANDSHAKE_CASES_DIR) bash tests/cases/handshake_old_rtl.sh
