# scan shift and reset x checks on the levels' netlists
SIM_LEVELS := ccu_bank ccu_miss ccu
SIM_MODELS := build/dft/cells.v
SCAN_SIM ?= icarus
export SCAN_SIM

# NETLIST_STAGE=place, cts or global_route writes each netlist from
# build/LEVEL/STAGE.odb into build/dft/STAGE/ on every run, since the build
# directories of the levels are the flow's alone
NETLIST_STAGE ?= final
SIM_DIR := build/dft/$(NETLIST_STAGE)
ifeq ($(NETLIST_STAGE),final)
NETLIST_ccu_bank ?= build/ccu_bank/final.v
NETLIST_ccu_miss ?= build/ccu_miss/final.v
NETLIST_ccu ?= build/ccu/final.v
else
NETLIST_ccu_bank ?= $(SIM_DIR)/ccu_bank.v
NETLIST_ccu_miss ?= $(SIM_DIR)/ccu_miss.v
NETLIST_ccu ?= $(SIM_DIR)/ccu.v
endif
TOP_NETLISTS := $(NETLIST_ccu) $(NETLIST_ccu_bank) $(NETLIST_ccu_miss)

.PHONY: scan-shift $(addprefix scan-shift-,$(SIM_LEVELS)) xcheck-ccu xcheck-ccu-rtl \
  scan-shift-case xcheck-case scan-input-case $(addprefix sim-netlist-,$(SIM_LEVELS))

scan-shift: $(addprefix scan-shift-,$(SIM_LEVELS))

# the liberty gives the clock gate no function, so its model comes from
# macros/ with the srams
$(SIM_MODELS): scripts/cell_models.tcl
	mkdir -p $(dir $@)
	MODELS=$@ yosys -q -l build/dft/cells.log -c scripts/cell_models.tcl > /dev/null

$(addprefix sim-netlist-,$(SIM_LEVELS)): sim-netlist-%:
ifneq ($(NETLIST_STAGE),final)
	mkdir -p $(SIM_DIR)
	DB=build/$*/$(NETLIST_STAGE).odb NETLIST=$(NETLIST_$*) \
	  openroad -no_init -no_splash -exit scripts/write_netlist.tcl > $(SIM_DIR)/$*_netlist.log 2>&1 \
	  || { tail -5 $(SIM_DIR)/$*_netlist.log; exit 1; }
endif

# scan shift at 100 MHz
scan-shift-ccu_bank: $(SIM_MODELS) sim-netlist-ccu_bank
	scripts/scan_shift.sh ccu_bank $(SIM_DIR)/scan_ccu_bank $(NETLIST_ccu_bank)

scan-shift-ccu_miss: $(SIM_MODELS) sim-netlist-ccu_miss
	scripts/scan_shift.sh ccu_miss $(SIM_DIR)/scan_ccu_miss $(NETLIST_ccu_miss)

scan-shift-ccu: $(SIM_MODELS) $(addprefix sim-netlist-,$(SIM_LEVELS))
	scripts/scan_shift.sh ccu $(SIM_DIR)/scan_ccu $(TOP_NETLISTS)

# control outputs after reset, from all X
xcheck-ccu: $(SIM_MODELS) $(addprefix sim-netlist-,$(SIM_LEVELS))
	scripts/xcheck.sh $(SIM_DIR)/xcheck_ccu $(TOP_NETLISTS)

xcheck-ccu-rtl:
	scripts/xcheck.sh build/dft/rtl/xcheck_ccu

# The bank's reset_n flop gets its scan enable tied low, so its chain stops
# shifting there. The target passes only when that one chain fails.
scan-shift-case: $(SIM_MODELS) sim-netlist-ccu_bank
	mkdir -p $(SIM_DIR)/case
	perl -0pe 's{(\\reset_n\$$_DFF_P_ [^;]*)}{my $$cell = $$1; $$cell =~ s/\.SE\([^)]*\)/.SE(1\x27b0)/; $$cell}e' \
	  $(NETLIST_ccu_bank) > $(SIM_DIR)/case/ccu_bank_se_low.v
	! cmp -s $(NETLIST_ccu_bank) $(SIM_DIR)/case/ccu_bank_se_low.v
	scripts/scan_shift.sh ccu_bank $(SIM_DIR)/case/scan_se_low $(SIM_DIR)/case/ccu_bank_se_low.v; \
	  test $$? -ne 0
	test $$(grep -c "^FAIL chain" $(SIM_DIR)/case/scan_se_low/shift.log) -eq 1

# The flop behind sched0_req_ready loses its reset: its D takes its own QN, so
# from X it stays unknown. The target passes only when the check fails on
# sched0_req_ready alone.
xcheck-case: $(SIM_MODELS) $(addprefix sim-netlist-,$(SIM_LEVELS))
	mkdir -p $(SIM_DIR)/case
	perl -0pe 's{(\\gen_port\[0\]\.u_port\.ready_q\$$_SDFF_PN0_ [^;]*)}{my $$cell = $$1; my ($$qn) = $$cell =~ /\.QN\(([^)]*)\)/; $$cell =~ s/\.D\([^)]*\)/.D($$qn)/; $$cell}e' \
	  $(NETLIST_ccu) > $(SIM_DIR)/case/ccu_ready_unreset.v
	! cmp -s $(NETLIST_ccu) $(SIM_DIR)/case/ccu_ready_unreset.v
	scripts/xcheck.sh $(SIM_DIR)/case/xcheck_ready_unreset $(SIM_DIR)/case/ccu_ready_unreset.v \
	  $(NETLIST_ccu_bank) $(NETLIST_ccu_miss); test $$? -ne 0
	grep -q "^FAIL sched0_req_ready:" $(SIM_DIR)/case/xcheck_ready_unreset/xcheck.log
	test $$(grep -c "^FAIL" $(SIM_DIR)/case/xcheck_ready_unreset/xcheck.log) -eq 1

# The first NAND2x1 of the bank takes scan_in[0] on its A pin, so that input
# reaches a functional gate. The target passes only when the top's trace
# fails on that input alone.
scan-input-case: $(SIM_MODELS) $(addprefix sim-netlist-,$(SIM_LEVELS))
	mkdir -p $(SIM_DIR)/case/scan_input
	perl -0pe 's{( NAND2x1_ASAP7_75t_\w \S+ \(\.A\()[^)]*\)}{$${1}scan_in[0])}' \
	  $(NETLIST_ccu_bank) > $(SIM_DIR)/case/ccu_bank_scan_input.v
	! cmp -s $(NETLIST_ccu_bank) $(SIM_DIR)/case/ccu_bank_scan_input.v
	MODELS=$(SIM_MODELS) NETLISTS="$(NETLIST_ccu) $(SIM_DIR)/case/ccu_bank_scan_input.v $(NETLIST_ccu_miss)" \
	  TOP=ccu JSON=$(SIM_DIR)/case/scan_input/netlist.json \
	  yosys -q -l $(SIM_DIR)/case/scan_input/netlist_json.log -c scripts/netlist_json.tcl > /dev/null
	python3 scripts/trace_chains.py $(SIM_DIR)/case/scan_input/netlist.json --top ccu \
	  --header $(SIM_DIR)/case/scan_input/scan_chains.svh --instance $(SIM_DIR)/case/scan_input/scan_dut.svh \
	  --report $(SIM_DIR)/case/scan_input/chains.txt > $(SIM_DIR)/case/scan_input/trace.log; test $$? -ne 0
	test "$$(grep -c '^FAIL' $(SIM_DIR)/case/scan_input/trace.log)" -eq 1
	grep -q '^FAIL ccu_bank scan_in\[0\]: reaches .*NAND2x1' $(SIM_DIR)/case/scan_input/trace.log
