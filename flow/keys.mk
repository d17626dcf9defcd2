# Stage keys
# A stage is redone when the content of its inputs changes, not their dates,
# so that a build folder kept from an earlier checkout is reused. Each stage
# has a key file with the hashes of its inputs, the key files of the stages
# that it starts from and its settings. The key is written on every call but
# replaced only when that text changes, and the stage's result depends on
# the key alone. Keys are computed under make -n too (the '+' lines).
KEY_DIR = build/keys

.PHONY: FORCE
FORCE:

# $(call write_key,FILES,SETTINGS) hashes FILES (inputs and earlier keys)
# into the target and adds the SETTINGS line. A sub-make may write the same
# key at once, so each writes a copy of its own and moves it into place.
define write_key
+@mkdir -p $(@D)
+@set -o pipefail; new=$@.$$$$; \
  { printf '%s\n' '$(strip $(2))'; sha256sum /dev/null $(sort $(1)); } > $$new || \
  { rm -f $$new; echo "KEY FAIL: cannot hash the inputs of $@"; exit 1; }; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "KEY $@: inputs changed"; fi
endef

# Tool versions, which every stage starts from
$(KEY_DIR)/tools.key: FORCE
	+@mkdir -p $(@D)
	+@set -o pipefail; new=$@.$$$$; \
	  { openroad -version 2>&1 | tail -n 1; yosys -V; klayout -v; $(SIGNOFF) --version; \
	    iverilog -V 2>&1 | head -n 1; verilator --version; } > $$new || \
	  { rm -f $$new; echo "KEY FAIL: a tool of the flow is missing"; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "KEY $@: inputs changed"; fi

# $(call tracked,PATHS) lists the committed files under PATHS as they stand
# in the work tree
tracked = $(shell git ls-files $(1))
