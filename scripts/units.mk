# ----------------------------------------------------------------
# units.mk  Top synthesis by unit, modules kept
# ----------------------------------------------------------------

UNITS := build/units
UNITS_BEAM_LIB ?= $(TOP_BEAM_LIB)

.PHONY: synth-units

# A flat run of the flow's own synthesis goes beside the one with modules
# kept, on the same sources and views, so that the two totals compare.
# The beam view is read as it stands and never rebuilt from here.
synth-units:
	@test -f $(UNITS_BEAM_LIB) || { echo "synth-units: no beam view $(UNITS_BEAM_LIB)"; exit 2; }
	rm -rf $(UNITS)
	mkdir -p $(UNITS)/flat $(UNITS)/kept
	printf '%s\n' $(TOP_RTL) > $(UNITS)/synth.files

	$(call synthesize,ttm_top,$(UNITS)/synth.files,$(TOP_SDC),$(UNITS)/flat,$(TOP_IO_LIB) $(UNITS_BEAM_LIB)) \
		> $(UNITS)/flat/synth.log 2>&1 || { tail -20 $(UNITS)/flat/synth.log; exit 1; }
	$(call synthesize_units,ttm_top,$(UNITS)/synth.files,$(TOP_SDC),$(UNITS)/kept,$(TOP_IO_LIB) $(UNITS_BEAM_LIB)) \
		> $(UNITS)/kept/synth.log 2>&1 || { tail -20 $(UNITS)/kept/synth.log; exit 1; }

	python3 scripts/synth_units.py --hier $(UNITS)/kept/synth_cells.txt --flat $(UNITS)/flat/synth_cells.txt \
		--lib $(CELL_LIB) > $(UNITS)/units.txt
	@cat $(UNITS)/units.txt
