# settings that every level shares

PLATFORM = asap7
KIT_DIR = $(FLOW_HOME)/platforms/asap7

# threshold voltages
# LVT comes first, so it gives the flops and the clock buffers. SLVT is limited to 28% of the cells,
# and each repair is held to 25% so that later buffers stay within the limit.
ASAP7_USE_VT = LVT SLVT RVT
export SLVT_CAP = 25

# the platform bars the xp cells against congestion and the scan and gate cells from synthesis.
# DFFHQx4 has Q where every scan flop has QN only, so it is barred to keep every flop swappable.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# cell libraries, slow corner first
LIB_ROOT = $(KIT_DIR)/lib/NLDM
SLOW_LIBS = $(foreach vt,L SL R,$(LIB_ROOT)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_ROOT)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(LIB_ROOT)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_ROOT)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
	$(LIB_ROOT)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
CELL_LEFS = $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MEMORY_LIBS = $(LIB_ROOT)/fakeram_256x128.lib $(LIB_ROOT)/fakeram7_256x32.lib
MEMORY_LEFS = $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_256x32.lef
TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

RTL_FILES = $(sort $(wildcard rtl/*.sv))
