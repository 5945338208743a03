# ---------------------------------------------------------------------------
# eco.mk  Release 1.1: the check reserve as an ECO on release 1.0's layouts
# ---------------------------------------------------------------------------
# The change to RTL, model and bench is a set of patches in eco/, applied to
# a copy of release 1.0's files under the build folder. The ECO levels read
# that copy, and their layouts start from release 1.0's routed databases.

ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_BASE    := $(shell find rtl tb model -type f | sort)

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

# The copy is made again only when a patch or a file of release 1.0 changes.
$(BUILD)/eco/src.sum: $(ECO_BASE) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(BUILD)/eco/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# The patched RTL files of an ECO level come from the copy.
$(filter $(ECO_SRC)/%,$(RTL_FILES)): $(ECO_SRC)/applied

# ---------------------------------------------------------------------------
# Vectors
# ---------------------------------------------------------------------------
# The reserve sets come from the patched model in the copy, so that release
# 1.0's generator and tests/cases stay as they are.
.PHONY: eco-vectors

eco-vectors: $(ECO_SRC)/applied
	python3 $(ECO_SRC)/model/gen_vectors.py --reserve eco/cases
