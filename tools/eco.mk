# Sign-off of the kit-update ECO level, included by the Makefile after tools.mk

# $(call sign_off_eco,OUT_DIR,OPTIONS)
define sign_off_eco
$(SIGNOFF) run signoff/edec_eco.toml --out $(1) -j 4 $(2)
endef
