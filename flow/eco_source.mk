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

# $(call patched_source,FOLDER,PATCHES): a copy of the RTL, bench, model and case generator with the patches applied
define patched_source
rm -rf $(1)
mkdir -p $(1)/tests/cases
cp -r rtl tb model design.json $(1)/
cp tests/cases/*.py $(1)/tests/cases/
for patch in $(2); do patch -p1 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done
touch $(1)/.applied
endef

$(ECO_SOURCE)/.applied: $(ECO_DIR)/source.inputs
	$(call patched_source,$(ECO_SOURCE),$(ECO_PATCHES))
