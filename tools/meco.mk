# Metal-only ECO on the kit-update database, included by the Makefile's section of that level

$(MECO_DIR)/meco.odb: $(STAMPS)/meco
	@mkdir -p $(MECO_DIR)
	MECO_DATABASE=$(MECO_START).odb MECO_CHAINS=$(MECO_CHAINS) ECO_SDC=$(LAYOUT_SDC) ECO_SHIFT_SDC=$(SHIFT_SDC) \
		ECO_KIT=$(ECO_KIT) MECO_RESULTS=$(MECO_DIR) $(PNR) -exit eco/meco.tcl > $(MECO_DIR)/meco.log 2>&1 || \
		{ grep -h '^MECO:\|^Error' $(MECO_DIR)/meco.log | tail -30; exit 1; }
	@grep -h '^MECO:' $(MECO_DIR)/meco.log
