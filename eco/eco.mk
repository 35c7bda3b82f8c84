# ECO 1: job cycle count

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO_COPIED := rtl tb model tests

# Patched copy of the sources
# The released sources stay as they are, and the patches apply to a copy
# that is laid anew whenever a source or a patch changes.
ECO_SOURCES := $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)
.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES) eco/eco.mk
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@sha256sum $(ECO_PATCHES) > $@

include eco/formal/formal.mk
