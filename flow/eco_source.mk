# release 1.1 sources: a copy of the release 1.0 RTL, bench and model with the patches in eco/ applied
ECO_DIR ?= build/eco1
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE_INPUTS = $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/*.v rtl/*.f rtl/macro_models/*.v tb/*.sv tb/*.svh \
  tests/cases/*.py model/*.py) design.json

.PHONY: eco-source eco-force

eco-source: $(ECO_SOURCE)/.applied

$(ECO_DIR)/source.inputs: $(ECO_SOURCE_INPUTS) eco-force
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/.applied: $(ECO_DIR)/source.inputs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests/cases
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	cp tests/cases/*.py $(ECO_SOURCE)/tests/cases/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@
