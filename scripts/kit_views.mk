# Run-time copies of the SRAM views

PDK_ROOT ?= /opt/pdk
KIT_DIR ?= build/kit
KIT_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
KIT_SRAM_LIBS := $(foreach macro,$(KIT_MACROS),$(KIT_DIR)/$(macro)_TT_1p8V_25C.lib)
KIT_SRAM_LEFS := $(foreach macro,$(KIT_MACROS),$(KIT_DIR)/$(macro).lef)
KIT_SRAM_MODELS := $(foreach macro,$(KIT_MACROS),$(KIT_DIR)/$(macro).v)
KIT_SIGNOFF_LIBS := $(foreach macro,$(KIT_MACROS),$(KIT_DIR)/signoff/$(macro)_TT_1p8V_25C.lib)
KIT_VIEWS := $(KIT_SRAM_LIBS) $(KIT_SRAM_LEFS) $(KIT_SRAM_MODELS) $(KIT_SIGNOFF_LIBS)

$(KIT_VIEWS) &: scripts/kit_views.py
	python3 scripts/kit_views.py --pdk-root $(PDK_ROOT) $(KIT_DIR)
