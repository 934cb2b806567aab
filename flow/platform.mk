# ASAP7 platform settings

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Slow corner, LVT first so that it sets the units and the flops
SLOW_CORNER_LIBS := \
	$(foreach vt,LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120, \
		$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FAST_CORNER_LIBS := \
	$(foreach vt,LVT SLVT,$(foreach group,INVBUF_$(vt)_FF_nldm_220122 AO_$(vt)_FF_nldm_211120 OA_$(vt)_FF_nldm_211120 SIMPLE_$(vt)_FF_nldm_211120, \
		$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF_FILES := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
RC_FILE := $(PLATFORM_DIR)/setRC.tcl
TRACKS_FILE := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cells that the netlist must not use: the platform's barred sizes, scan flops (swapped in by
# the flow), and every flop or latch without a scan twin. Only DFFHQNx1 to x3 remain, which
# have SDFHx1 to x3. Clock gates stay free because the clock gate wrapper instantiates one,
# and synthesis infers none of its own.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*

SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_L
SCAN_ENABLE_BUFFER := BUFx8_ASAP7_75t_L
PORT_BUFFER := BUFx2_ASAP7_75t_L
SLVT_SUFFIX := _ASAP7_75t_SL
MACRO_LEF_DIR := $(PLATFORM_DIR)/lef

# Layout keeps the barred sizes and flops, and adds the plain flops once the swap has run
LAYOUT_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL* DFFHQN*
