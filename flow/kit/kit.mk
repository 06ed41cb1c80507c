# Late kit update, included by the Makefile
#
# 'make kit' writes the banned cells, the wire values and the extraction rules into
# $(BUILD)/kit from the installed kit, and checks them against it. The folder is written
# again when the generator or any input changes in content. FLOW_HOME comes from the environment.

.PHONY: kit kit-selftest

kit_platform = $(FLOW_HOME)/platforms/asap7
kit_dir := $(BUILD)/kit
kit_inputs = $(sort $(wildcard $(kit_platform)/lib/NLDM/*.lib*) $(wildcard $(kit_platform)/lef/*.lef)) \
  $(kit_platform)/setRC.tcl $(kit_platform)/rcx_patterns.rules

kit: $(kit_dir)/manifest.txt
	python3 flow/kit/check_kit.py $(kit_dir)

# hashes of the generator and of the kit's files
$(kit_dir)/stamps/kit: FORCE
	@test -d "$(kit_platform)" || { echo "kit: no platform at '$(kit_platform)'; set FLOW_HOME"; exit 1; }
	$(call stamp,flow/kit/make_kit.py $(kit_inputs))

# the manifest is written last and stands for the whole folder
$(kit_dir)/manifest.txt: $(kit_dir)/stamps/kit
	python3 flow/kit/make_kit.py $(kit_dir)

# the kit check must fail on bad copies of the folder, each for its reason
kit-selftest: $(kit_dir)/manifest.txt
	flow/kit/check_kit_selftest.sh $(kit_dir) $(BUILD)/kit_selftest
