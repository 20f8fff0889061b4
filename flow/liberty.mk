# Liberty by corner, for the flat timing sessions of the own checks and of
# the top's last hold stage
CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
# Every threshold voltage is read, so that a cell of any of them links. The
# memories have only their typical view.
CHECKS_LIB_DIR = $(CHECKS_FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_VOLTAGES = RVT LVT SLVT
checks_cell_libs = $(foreach vt,$(CHECKS_VOLTAGES),$(addprefix $(CHECKS_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
CHECKS_MEMORY_LIBS = $(addprefix $(CHECKS_LIB_DIR)/, fakeram_32x46.lib fakeram_256x64.lib \
  fakeram_256x128.lib fakeregfile_64x64.lib)
CHECKS_LIBERTY_slow = $(call checks_cell_libs,SS) $(CHECKS_MEMORY_LIBS)
CHECKS_LIBERTY_fast = $(call checks_cell_libs,FF) $(CHECKS_MEMORY_LIBS)
