# Timer run for the own checks

# time the top flat, with the six tiles from their final netlist and parasitics
# The inputs are listed by wildcard, so that a missing one reaches the recipe and is named there.
$(FLAT_REPORT): scripts/flat_timing.tcl $(wildcard $(FLAT_INPUTS))
	$(call require,flat timing,$(FLAT_INPUTS))
	@mkdir -p $(@D)
	@echo "flat timing: started, log in $(CHECKS_DIR)/flat.log"
	@start=$$(date +%s); \
	if ! $(FLAT_ENV) $(CHECK_PIN) laypnr -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat.log 2>&1; then \
		tail -20 $(CHECKS_DIR)/flat.log; echo "flat timing: failed, see $(CHECKS_DIR)/flat.log"; exit 1; fi; \
	echo "flat timing: done in $$(( $$(date +%s) - start )) s"
