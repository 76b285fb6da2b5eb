# Pins of every level and revision against the committed tables of release 1.2's pins, which the floorplans
# place from. Each final DEF must hold every signal pin on its layer, point and shape.
PIN_CHECK = python3 scripts/pin_table.py check
PIN_DEFS = sync_chain:$(SYNC_CHAIN) prutah_sync:$(PRUTAH_SYNC_LAYERS) prutah_sync:$(PRUTAH_SYNC) \
  sync_chain:$(ECO_SYNC_CHAIN) prutah_sync:$(ECO_PRUTAH_SYNC)

pins-check: $(SYNC_CHAIN)/final.odb $(PRUTAH_SYNC_LAYERS)/final.odb $(PRUTAH_SYNC)/final.odb $(ECO_SYNC_CHAIN)/final.odb \
  $(ECO_PRUTAH_SYNC)/final.odb
	@status=0; for entry in $(PIN_DEFS); do level=$${entry%%:*}; folder=$${entry#*:}; \
	  echo "$$folder/final.def: $$($(PIN_CHECK) $$folder/final.def flow/$$level/pins.csv | tail -n 2 | tr '\n' ' ')"; \
	  $(PIN_CHECK) $$folder/final.def flow/$$level/pins.csv > /dev/null || status=1; done; exit $$status

# the check seen to fail on copies of the top's base layers with one pin moved by a track and one pin on another
# layer, and on a table cut short, and to pass on the DEF as it stands
PIN_SELFTEST := $(BUILD)/pin_selftest

pins-selftest: HIERARCHY_SELFTEST = $(PIN_SELFTEST)
pins-selftest: $(PRUTAH_SYNC_LAYERS)/final.odb
	@rm -rf $(PIN_SELFTEST) && mkdir -p $(PIN_SELFTEST)
	awk '/^    - est_step\[3\] /{ moving = 1 } moving && /PLACED \(/{ for (i = 1; i <= NF; i++) if ($$i == "PLACED") { $$(i + 3) += 48; break }; \
	  moving = 0 } 1' $(PRUTAH_SYNC_LAYERS)/final.def > $(PIN_SELFTEST)/moved.def
	awk '/^    - ring_out_data\[0\] /{ relayer = 1 } relayer && /LAYER M4/{ sub(/LAYER M4/, "LAYER M6"); relayer = 0 } \
	  relayer && /LAYER M5/{ sub(/LAYER M5/, "LAYER M7"); relayer = 0 } 1' $(PRUTAH_SYNC_LAYERS)/final.def > $(PIN_SELFTEST)/layer.def
	head -n 40 flow/prutah_sync/pins.csv > $(PIN_SELFTEST)/short.csv
	@$(call expect_failure,moved,$(PIN_CHECK) $(PIN_SELFTEST)/moved.def flow/prutah_sync/pins.csv,^est_step\[3\]: y .* \(moved 0.048 um\))
	@$(call expect_failure,layer,$(PIN_CHECK) $(PIN_SELFTEST)/layer.def flow/prutah_sync/pins.csv,^ring_out_data\[0\]: layer)
	@$(call expect_failure,short_table,$(PIN_CHECK) $(PRUTAH_SYNC_LAYERS)/final.def $(PIN_SELFTEST)/short.csv,in the layout$(comma) not in the table)
	@$(call expect_success,sound,$(PIN_CHECK) $(PRUTAH_SYNC_LAYERS)/final.def flow/prutah_sync/pins.csv)
	@echo "selftest: the pin check failed on each spoiled layout and passed on the sound one"

.PHONY: pins-check pins-selftest
