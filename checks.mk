# Project checks of what the sign-off does not measure

CHECKS ?= build/checks
CHECK_RTL_DIR ?= rtl
CHECK_RTL = $(CHECK_RTL_DIR)/decoder_pkg.sv $(filter-out %/decoder_pkg.sv,$(sort $(wildcard $(CHECK_RTL_DIR)/*.sv)))
CHECK_BENCH ?= tb/decoder_pool_tb.sv
SCAN_STAGE ?= 7_eco
SCAN_POOL_NETLIST ?= $(POOL)/$(SCAN_STAGE).v
SCAN_LANE_NETLIST ?= $(LANE)/6_final.v
SCAN_POOL_LOG ?= $(POOL)/logs/3_place.log
SCAN_LANE_LOG ?= $(LANE)/logs/3_place.log

# Simulation models of the kit's SRAMs and cells
SRAM_MODELS := $(foreach ram,$(BANK) $(TABLE),$(KIT)/sg13g2_sram/verilog/$(ram).v) \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(abspath $(2)) > $(1) && \
            for file in $$(cat $(1)); do test -f $$file || { echo "missing $$file"; exit 1; }; done

.PHONY: checks check-latency check-reset-x check-reset-cut check-scan

checks: check-latency check-reset-x check-reset-cut check-scan

# Worst read latency by lane and bank, on the RTL
LATENCY_TRAFFIC ?= sustained bank_contention

check-latency:
	@$(call file_list,$(CHECKS)/latency/files.f,$(CHECK_RTL) $(SRAM_MODELS) $(CELL_MODELS) tests/latency_tb.sv)
	@$(call file_list,$(CHECKS)/latency/traffic.f,$(CHECK_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(CHECK_BENCH) \
	    tests/latency_probe.sv)
	status=0; \
	$(SIM_RUN) $(CHECKS)/latency/simulation.log latency_tb $(CHECKS)/latency/files.f || status=1; \
	for test in $(LATENCY_TRAFFIC); do \
	    $(SIM_RUN) $(CHECKS)/latency/traffic_$$test.log "decoder_pool_tb latency_probe" $(CHECKS)/latency/traffic.f \
	        +test=$$test || status=1; \
	done; \
	python3 scripts/check_latency.py $(CHECKS)/latency/simulation.log --bound 7 --table $(CHECKS)/latency/table.rst \
	    $(foreach test,$(LATENCY_TRAFFIC),--traffic $(CHECKS)/latency/traffic_$(test).log) && test $$status -eq 0

# No unknown control output after reset, on the RTL from an all-X start
check-reset-x:
	@$(call file_list,$(CHECKS)/reset_x/files.f,$(CHECK_RTL) $(SRAM_MODELS) $(CELL_MODELS) tests/reset_x_tb.sv)
	$(SIM_RUN) $(CHECKS)/reset_x/simulation.log reset_x_tb $(CHECKS)/reset_x/files.f; status=$$?; \
	python3 scripts/check_reset_x.py $(CHECKS)/reset_x/simulation.log && test $$status -eq 0

# A clk reset cut at each offset across the end of a symbol on all four lanes, on the RTL: the packet sent
# after each cut must come out exact and alone
RESET_CUT_OFFSETS ?= +offset_first=1 +offset_last=100

check-reset-cut:
	@$(call file_list,$(CHECKS)/reset_cut/files.f,$(CHECK_RTL) $(SRAM_MODELS) $(CELL_MODELS) tests/reset_cut_tb.sv)
	$(SIM_RUN) $(CHECKS)/reset_cut/simulation.log reset_cut_tb $(CHECKS)/reset_cut/files.f $(RESET_CUT_OFFSETS); \
	status=$$?; python3 scripts/check_reset_cut.py $(CHECKS)/reset_cut/simulation.log && test $$status -eq 0

# Shift through all 20 chains of the top's and the lane's netlists
check-scan:
	@$(call file_list,$(CHECKS)/scan/files.f,$(SCAN_POOL_NETLIST) $(SCAN_LANE_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) \
	    tests/scan_shift_tb.sv)
	$(SIM_RUN) $(CHECKS)/scan/simulation.log scan_shift_tb $(CHECKS)/scan/files.f; status=$$?; \
	python3 scripts/check_scan.py $(CHECKS)/scan/simulation.log --pool-log $(SCAN_POOL_LOG) --lane-log $(SCAN_LANE_LOG) \
	    --pool-netlist $(SCAN_POOL_NETLIST) --lane-netlist $(SCAN_LANE_NETLIST) && test $$status -eq 0

# Static IR drop of both levels added up, from their whole sign-off runs
.PHONY: check-ir-sum
checks: check-ir-sum

check-ir-sum:
	python3 scripts/check_ir_sum.py $(SIGNOFF_LANE)/report.json $(SIGNOFF_POOL)/report.json

# Cycles from a lane's block descriptor to its block-done beat, every SF and rate, on the RTL
BLOCK_TIME_BOUND ?= 32

.PHONY: check-block-time
checks: check-block-time

check-block-time:
	@$(call file_list,$(CHECKS)/block_time/files.f,$(CHECK_RTL) $(SRAM_MODELS) $(CELL_MODELS) tests/block_time_tb.sv)
	$(SIM_RUN) $(CHECKS)/block_time/simulation.log block_time_tb $(CHECKS)/block_time/files.f; status=$$?; \
	python3 scripts/check_block_time.py $(CHECKS)/block_time/simulation.log --bound $(BLOCK_TIME_BOUND) \
	    --table $(CHECKS)/block_time/table.rst && test $$status -eq 0

# Spare cell groups of both final layouts: names, mix, ties and area. On an
# ECO layout the spares that its change list names are listed as taken.
SPARE_LEF := $(CELL_LEF)
SPARE_POOL_DEF ?= $(POOL)/7_eco.def
SPARE_CHANGES ?=

.PHONY: check-spares
checks: check-spares

check-spares:
	python3 scripts/spare_cells.py $(LANE)/6_final.def --lef $(SPARE_LEF) --expect-groups 4 --expect-per-group 25
	python3 scripts/spare_cells.py $(SPARE_POOL_DEF) --lef $(SPARE_LEF) --expect-groups 14 --expect-per-group 25 \
	    $(if $(SPARE_CHANGES),--changes $(SPARE_CHANGES))

# Antenna ratios on the top's GDS by a stricter copy of the kit's deck, which
# sees faults at the lanes' pins that the kit's deck and the sign-off pass: a
# diode protects a gate only on the layers that already join it, and every
# net is judged by the rule without a diode. A metal ratio up to 220 against
# the kit's 200 may stand; vias keep the kit's limit of 20. The copy is made
# from the kit's deck at each run and never kept in the project.
ANTENNA_GDS ?= $(POOL)/7_eco.gds
ANTENNA_TOP ?= decoder_pool
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_TIMEOUT_S ?= 5400
ANTENNA_THREADS ?= 4

.PHONY: check-antenna
checks: check-antenna

check-antenna: $(ANTENNA_GDS)
	@mkdir -p $(CHECKS)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	    $(ANTENNA_DECKS)/antenna.drc > $(CHECKS)/antenna/strict.drc
	@test "$$(diff $(ANTENNA_DECKS)/antenna.drc $(CHECKS)/antenna/strict.drc | grep -c '^>')" -eq 4 || \
	    { echo "check-antenna: the kit's deck has changed, and the stricter copy is not as intended"; exit 1; }
	rm -f $(CHECKS)/antenna/report.lyrdb
	timeout $(ANTENNA_TIMEOUT_S) $(KLAYOUT) -b -r $(CHECKS)/antenna/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	    -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(CHECKS)/antenna/report.lyrdb) -rd threads=$(ANTENNA_THREADS) \
	    > $(CHECKS)/antenna/deck.log 2>&1 || { tail -5 $(CHECKS)/antenna/deck.log; echo "check-antenna: the deck failed"; exit 1; }
	python3 scripts/check_antenna.py $(CHECKS)/antenna/report.lyrdb --log $(CHECKS)/antenna/deck.log \
	    --metal-limit 220 --via-limit 20

# Partition budgets judged: both sides' margins from the flat timing runs, for
# every lane instance, port group, mode, corner and check
.PHONY: check-budgets
checks: check-budgets

check-budgets: $(FLAT_BUDGETS)
	@mkdir -p $(CHECKS)/budgets
	python3 scripts/budget_table.py --judge --out $(CHECKS)/budgets/flat_budgets.rst $(FLAT_BUDGETS)
