# ASAP7 views used by every level

LIB_DIR := $(ROOT)/build/flow/lib
KIT_NLDM := $(PLATFORM_DIR)/lib/NLDM

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Liberty by corner and threshold voltage
lib_set = $(KIT_NLDM)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(KIT_NLDM)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(KIT_NLDM)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(KIT_NLDM)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(KIT_NLDM)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
KIT_LIB_FILES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(call lib_set,$(vt),$(corner))))

# Cells kept out of repair. The xp and x1p sizes crowd the pins, DFFHQx4 has
# no scan twin, clock gates are instantiated, never inferred, and scan flops
# stay at the width of their fixed slots.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* SDFHx2* SDFHx3* SDFHx4*
# Synthesis also keeps out the scan flops, which the scan stage brings in.
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDF*

export TECH_LEF CELL_LEFS LIB_DIR DONT_USE_CELLS SYNTH_DONT_USE_CELLS
