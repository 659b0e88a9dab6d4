# ASAP7 settings shared by synthesis and layout

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(ASAP7_DIR)/lib/NLDM
FLOW_THREADS := 8

# Slow corner, LVT first: the first library gives the units, and flops and
# clock buffers are LVT
FLOW_VT := LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(FLOW_VT),\
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
CELL_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells left out of synthesis and repair. The small and fractional drives
# crowd the pins, scan flops and clock gates come only from the scan swap
# and the RTL, DFFHQx4 has no scan twin, and registers stay LVT.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL

# From the clock tree on, the hold cells HB1xp67 to HB4xp67 are freed for
# hold repair: they give more delay per area than BUFx2. The other
# fractional drives stay out.
FRACTIONAL_CELLS := $(shell awk '/^MACRO .*xp.*_ASAP7_75t_L/ && !/^MACRO HB/ { sub(/_ASAP7_75t_L$$/, "", $$2); print $$2 "_ASAP7*" }' \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef)
ROUTE_DONT_USE := $(filter-out *xp*_ASAP7*,$(FLOW_DONT_USE)) $(FRACTIONAL_CELLS)
