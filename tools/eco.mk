# Sign-off of the ECO levels, included by the Makefile after tools.mk

# $(call sign_off_eco,OUT_DIR,OPTIONS)
define sign_off_eco
$(SIGNOFF) run signoff/edec_eco.toml --out $(1) -j $(SIGNOFF_JOBS) $(2)
endef

# Metal-only ECO level: $(call sign_off_meco,OUT_DIR,OPTIONS)
define sign_off_meco
$(SIGNOFF) run signoff/edec_meco.toml --out $(1) -j $(SIGNOFF_JOBS) $(2)
endef

# The 160 MHz speed grade, on the metal-only ECO level's files: $(call sign_off_g160,OUT_DIR,OPTIONS)
define sign_off_g160
$(SIGNOFF) run signoff/edec_g160.toml --out $(1) -j $(SIGNOFF_JOBS) $(2)
endef
