# Ainslie-L2 libraries and barred cells

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM

# Slow-corner standard cells in the three flavors that synthesis mixes
VT_FLAVORS = R L SL
SLOW_STD_LIBS = $(foreach vt,$(VT_FLAVORS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)

# SRAM macros, which have a typical view only
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(ASAP7_LIB_DIR)/$(macro).lib)

# Technology and cell views for scripts outside the flow
FLOW_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVORS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(MACRO_LEFS)

# Cells barred from synthesis and repair: the sub-minimum sizes congest, and DFFHQx4 has no scan twin.
# The SDFH and ICG cells stay free for the scan swap and the test clock gates.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# Fast-corner standard cells, for hold in the ECO
FAST_STD_LIBS = $(foreach vt,$(VT_FLAVORS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz)

# Typical-corner standard cells, for the hand-off views and reports
TYPICAL_STD_LIBS = $(foreach vt,$(VT_FLAVORS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz)

# Cell layouts and fillers for the GDS of the ECO
CELL_GDS = $(foreach vt,$(VT_FLAVORS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FILL_CELL_NAMES = $(foreach vt,$(VT_FLAVORS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
