# Release 1.1: the ECO on the routed database of release 1.0

ECO_CONFIG  = signoff/chalkline_mmu_eco.toml
ECO_SRC     = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-bench

# The released rtl/, tb/ and model/ stay as they are. The patches, in the
# order of their names, are applied to a copy.
eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SRC) < $$patch || exit 1; \
	done

# Testbench of the patched RTL, as CI runs it
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-eco-bench
