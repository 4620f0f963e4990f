# KIT
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export PLACE_SITE = asap7sc7p5t
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# LIBRARIES
# Cells in LVT, RVT and SLVT, one list for each corner; the timing files of the
# macros are typical only and serve every corner.
asap7_libs = $(foreach vt,LVT RVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIB_FILES = $(call asap7_libs,SS)
export TYPICAL_LIB_FILES = $(call asap7_libs,TT)
export FAST_LIB_FILES = $(call asap7_libs,FF)
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# CELLS
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# FILL AND STREAM
# Each Vt needs fillers of its own, since a gap takes the implant of the cells beside it.
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
SC_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLACK_BOXES = fakeram_.*|fakeregfile_.*

# FILES READ BY THE STAGES
KIT_FILES = $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $(SRAM_LIBS) $(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES) \
    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
    $(KLAYOUT_TECH) $(SC_GDS)
