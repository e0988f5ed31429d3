ENGINES ?= $(shell sed -n 's/^ENGINES ?= //p' flow/config.mk)
FLOW_HOME ?= /opt/orfs/flow
CONFIG := signoff/acl_slice.toml

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk ENGINES=$(ENGINES)
RESULTS := build/flow/results/asap7/acl_slice/engines$(ENGINES)
STAMPS := build/stamps/engines$(ENGINES)
LOGS := build/flow/logs/asap7/acl_slice/engines$(ENGINES)

RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SCRIPTS := $(sort $(wildcard flow/scripts/*.tcl))

.PHONY: all test cases model-test bench function synth floorplan place place-timing floorplan-image place-image routed-image early ir-estimate clean FORCE
.PHONY: density-report cts route eco finish corner-timing check-port-skew check-port-skew-fault views signoff check-idle-power-final
.PHONY: checks check-faults check-floorplan check-floorplan-fault check-scan check-scan-fault check-xprop check-xprop-fault check-clock-start check-clock-start-fault
.PHONY: check-gating check-gating-fault check-vt check-vt-fault check-idle-power check-idle-power-fault check-idle-sram-fault check-idle-power-vcd-fault

all: place

# TESTS
test: model-test function place early check-floorplan check-floorplan-fault check-scan check-xprop check-clock-start check-clock-start-fault check-gating check-vt

model-test:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# FLOW STAGES
# Each stage runs again only when the content of its own inputs, or an
# earlier stage, has changed. The layout reads the flow's constraints alone
# (constraints/flow.sdc and the interface part that it sources); the sign-off
# modes' files are read by the views and sign-off only.
SYNTH_INPUTS := $(RTL) flow/config.mk flow/scripts/synth.tcl constraints/flow.sdc constraints/interface.sdc
FLOORPLAN_INPUTS := $(addprefix flow/scripts/,outline.tcl scan_swap.tcl floorplan.tcl pins.tcl tapcell.tcl pdn.tcl mesh_rc.tcl)
PLACE_INPUTS := $(addprefix flow/scripts/,post_global_place.tcl scan_stitch.tcl clock_branches.tcl port_buffers.tcl)

$(STAMPS)/%.inputs: FORCE
	@scripts/stamp.sh $@ $($(shell echo $* | tr a-z A-Z)_INPUTS)

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.inputs
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.inputs
	$(ORFS) do-place
	touch $@

# The stages from the clock tree on also read flow/layout.mk, so that their
# settings can change without a new synthesis.
LAYOUT := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/layout.mk ENGINES=$(ENGINES)
CTS_INPUTS := flow/layout.mk $(addprefix flow/scripts/,clock_tree.tcl post_cts.tcl scan_reorder.tcl clock_branches.tcl sram_hold_buffers.tcl)
ROUTE_INPUTS := $(addprefix flow/scripts/,pre_global_route.tcl post_global_route.tcl grt_hold.tcl clock_branches.tcl clock_sink_buffers.tcl dpl_window.tcl)
ECO_INPUTS := $(addprefix flow/scripts/,eco_extract.tcl eco.tcl eco_route_common.tcl eco_route.tcl eco_route_again.sh clock_sink_buffers.tcl dpl_window.tcl)
FINISH_INPUTS := flow/scripts/mesh_rc.tcl

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.inputs
	$(LAYOUT) do-cts
	touch $@

# Routing keeps its routed and filled database as 5_route_routed.odb, which
# the ECO stage reads, so that a new ECO starts again from routing's result.
# The detailed router's memory grows with its batches of workers more than
# with its threads (10.5 GB at 4 threads and 12.2 GB at 8, a tenth into the
# first pass; 32 GB at the peak with 8), so routing and the ECO take 14 of the
# 15 cores.
ROUTE_CORES := 14
# The second hold repair after global routing runs in a session of its own on
# the saved global route (flow/scripts/grt_hold.tcl).
$(STAMPS)/route.done: $(STAMPS)/cts.done $(STAMPS)/route.inputs
	$(LAYOUT) do-5_1_grt
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(ROUTE_CORES)
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_routed.odb
	touch $@

$(STAMPS)/eco.done: $(STAMPS)/route.done $(STAMPS)/eco.inputs
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco NUM_CORES=$(ROUTE_CORES) \
	  || flow/scripts/eco_route_again.sh $(RESULTS) $(LOGS) $(LAYOUT) NUM_CORES=$(ROUTE_CORES)
	touch $@

$(STAMPS)/finish.done: $(STAMPS)/eco.done $(STAMPS)/finish.inputs
	$(LAYOUT) do-finish do-gds
	touch $@

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
finish: $(STAMPS)/finish.done

# DATABASES AS THEY STAND
# With NO_REBUILD=1 the reports, checks and views read the databases as they
# are, without first bringing the stages up to date.
SYNTHESIZED := $(if $(NO_REBUILD),,synth)
PLACED := $(if $(NO_REBUILD),,place)
FINISHED := $(if $(NO_REBUILD),,finish)

# REPORTS
place-timing: $(PLACED)
	STAGE=3_place REPORT=build/flow/reports/asap7/acl_slice/engines$(ENGINES)/3_place_timing.txt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl

floorplan-image: floorplan
	ODB=$(CURDIR)/$(RESULTS)/2_floorplan.odb IMAGE_WIDTH=640 IMAGE=$(CURDIR)/runs/floorplan_engines$(ENGINES).png \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl

# Setup and hold of one stage, one corner a session (STAGE=4_cts, 5_1_grt or
# 6_final). Each corner fails on negative setup or hold slack, or on no path.
STAGE ?= 4_cts
.PHONY: corner-timing-fault
corner-timing:
	for corner in slow fast; do \
	  STAGE=$(STAGE) REPORT=$(CURDIR)/build/flow/reports/asap7/acl_slice/engines$(ENGINES)/$(STAGE)_timing_$$corner.txt \
	    $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/corner_timing.tcl CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=$(STAGE)_timing_$$corner || exit 1; \
	done

# The verdict must fail on the stage with every cell and wire five times slower
# on late paths and twenty times faster on early ones.
corner-timing-fault:
	! STAGE=$(STAGE) REPORT=$(CURDIR)/build/flow/reports/asap7/acl_slice/engines$(ENGINES)/$(STAGE)_timing_fault.txt \
	  CORNER_EXTRA_SDC=$(CURDIR)/tests/cases/corner_timing_derate.sdc \
	  $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/corner_timing.tcl CORNERS=fast RUN_LOG_NAME_STEM=$(STAGE)_timing_fault
	grep -q "^CORNER TIMING FAIL: .*setup -[0-9.]* ps, hold -[0-9.]* ps" \
	  build/flow/reports/asap7/acl_slice/engines$(ENGINES)/$(STAGE)_timing_fault.txt

# SCAN HOPS
# Setup and hold at the SI pin of every scan flop of the final database under
# the hand-off shift constraints of each corner, which hold scan_en's case on
# the pins, at SS and FF, each in a session of its own
# (scripts/scan_hop_timing.tcl). The check must fail under the sign-off shift
# constraints, whose case on the scan_en port stops the clock at every clock
# gate in plain OpenSTA.
SCAN_HOPS := build/checks/scan_hops
SCAN_HOPS_RUN = OUT=$(CURDIR)/$(SCAN_HOPS) $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/scripts/scan_hop_timing.tcl NUM_CORES=2
.PHONY: scan-hop-timing scan-hop-timing-fault gated-hop-hold-fault
scan-hop-timing: $(if $(NO_REBUILD),,views)
	status=0; \
	for corner in slow fast; do \
	  MODE_SDC=$(CURDIR)/$(VIEWS)/acl_slice_shift_$$corner.sdc $(SCAN_HOPS_RUN) CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=scan_hops_$$corner || status=1; \
	  grep -h "^SCAN HOP TIMING" $(LOGS)/scan_hops_$$corner.log; \
	done; \
	exit $$status

scan-hop-timing-fault: $(FINISHED)
	! MODE_SDC=$(CURDIR)/constraints/shift.sdc $(SCAN_HOPS_RUN) CORNERS=fast RUN_LOG_NAME_STEM=scan_hops_fault
	grep -h "^SCAN HOP TIMING" $(LOGS)/scan_hops_fault.log
	grep -q "^SCAN HOP TIMING FAIL fast: [1-9][0-9]* checks untimed" $(LOGS)/scan_hops_fault.log

# The build of the sign-off fault gated_hop_hold, in a copy of the project: a
# hold miss planted on a scan hop between two registers behind clock gates,
# written over the final database (tests/cases/gated_hop_hold.tcl).
gated-hop-hold-fault:
	STAGE=6_final $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/tests/cases/gated_hop_hold.tcl CORNERS=fast NUM_CORES=4 \
	  RUN_LOG_NAME_STEM=gated_hop_hold
	grep -h "^GATED HOP HOLD planted" $(LOGS)/gated_hop_hold.log

# Local cell density in 5 um bins of a stage's database (STAGE=3_place, 4_cts...).
density-report:
	ODB=$(RESULTS)/$(STAGE).odb openroad -exit -no_init -no_splash -threads 1 flow/scripts/density_report.tcl

# HOLD BUFFERS
# Hold buffers of a stage's database by class of the endpoint they serve, and
# the scan hops that cross clock branches and leaves (STAGE=4_cts, 5_1_grt,
# 6_final...). The report must stop on the floorplan, which has no chain yet.
.PHONY: hold-buffers hold-buffers-fault gap-report gap-report-fault
hold-buffers:
	ODB=$(RESULTS)/$(STAGE).odb OUT=build/hold/$(STAGE) openroad -exit -no_init -no_splash -threads 1 scripts/hold_buffers.tcl

hold-buffers-fault: $(if $(NO_REBUILD),,floorplan)
	mkdir -p build/hold
	! ODB=$(RESULTS)/2_floorplan.odb OUT=build/hold/fault openroad -exit -no_init -no_splash -threads 1 \
	  scripts/hold_buffers.tcl > build/hold/fault.log 2>&1
	grep -q "No scan hop found" build/hold/fault.log

# HOLD GAP
# Hold slack at FF of every endpoint under 100 ps, from the global-route
# estimate after its hold repair and from the extraction of the routed
# database before the ECO, which has the same netlist, set side by side by
# endpoint class (flow/scripts/parasitics_gap.tcl). The report must stop on a
# listing with a line cut short.
GAP := build/gap
gap-report: $(if $(NO_REBUILD),,route)
	mkdir -p $(GAP)
	STAGE=5_1_grt GAP_OUT=$(CURDIR)/$(GAP)/estimate \
	  $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/parasitics_gap.tcl CORNERS=fast NUM_CORES=2 RUN_LOG_NAME_STEM=gap_estimate
	STAGE=5_route_routed STAGE_SDC=5_route.sdc PARASITICS_SPEF=$(CURDIR)/$(RESULTS)/5_route_routed.spef \
	  GAP_OUT=$(CURDIR)/$(GAP)/extracted \
	  $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/parasitics_gap.tcl CORNERS=fast NUM_CORES=2 RUN_LOG_NAME_STEM=gap_extracted
	python3 scripts/gap_report.py --estimate $(GAP)/estimate --extracted $(GAP)/extracted --out $(GAP)/gap.tsv

gap-report-fault:
	mkdir -p $(GAP)
	! python3 scripts/gap_report.py --estimate tests/cases/gap_cut --extracted tests/cases/gap_cut \
	  --out $(GAP)/fault.tsv > $(GAP)/fault.log
	grep -q "^GAP REPORT FAIL: .*line 9 not understood" $(GAP)/fault.log

# CHECKS ON THE CLOCK TREE
# Port-register skew and insertion delay, at each corner in a session of its own.
WINDOW_PS ?= 30
check-port-skew:
	status=0; \
	for corner in slow fast; do \
	  STAGE=$(STAGE) WINDOW_PS=$(WINDOW_PS) $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/scripts/check_port_skew.tcl \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=$(STAGE)_port_skew_$$corner || status=1; \
	done; \
	exit $$status

# The skew check must fail with a window of 1 ps.
check-port-skew-fault:
	! STAGE=$(STAGE) WINDOW_PS=1 $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/scripts/check_port_skew.tcl \
	  CORNERS=slow RUN_LOG_NAME_STEM=$(STAGE)_port_skew_fault
	grep -q "^PORT SKEW CHECK FAIL" build/flow/logs/asap7/acl_slice/engines$(ENGINES)/$(STAGE)_port_skew_fault.log

# The routed layout of the final database, after the ECO, for the README and
# the run records.
routed-image: $(FINISHED)
	ODB=$(CURDIR)/$(RESULTS)/6_final.odb IMAGE_WIDTH=640 IMAGE=$(CURDIR)/runs/routed_engines$(ENGINES).png \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=routed_image

place-image: $(PLACED)
	QT_QPA_PLATFORM=offscreen ODB=$(RESULTS)/3_place.odb IMAGE=$(CURDIR)/runs/place_engines$(ENGINES).png \
	  openroad -no_init -gui -threads 2 -exit flow/scripts/place_image.tcl

# CHECKS ON THE PLACED DATABASE
CHECK_STAGE ?= 3_place
CHECK_DB := $(RESULTS)/$(CHECK_STAGE).odb
CHECK_DEP := $(if $(filter 6_final,$(CHECK_STAGE)),$(FINISHED),$(PLACED))

early: $(PLACED)
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

check-floorplan: $(CHECK_DEP)
	ODB=$(CHECK_DB) ENGINES=$(ENGINES) FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# The rule check must fail on a placed database with a pin moved to the wrong edge.
check-floorplan-fault: $(PLACED)
	ODB_IN=$(RESULTS)/3_place.odb openroad -exit -no_init -no_splash -threads 1 tests/cases/floorplan_fault.tcl
	! ODB=build/checks/floorplan_fault.odb ENGINES=$(ENGINES) FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > build/checks/floorplan_fault.log
	grep -q "^FAIL pins/key_valid" build/checks/floorplan_fault.log
	grep -q "^FAIL pins/buffer_key_valid: buffer .* um from the pin" build/checks/floorplan_fault.log

# OWN CHECKS
# Each check also has a bad input on which it must fail. The checks on a
# database read the placed one unless CHECK_STAGE=6_final names the routed one.
checks: check-floorplan check-scan check-xprop check-clock-start check-gating check-vt check-idle-power

check-faults: hold-buffers-fault gap-report-fault check-floorplan-fault check-scan-fault check-xprop-fault check-clock-start-fault check-gating-fault check-vt-fault check-idle-power-fault check-idle-sram-fault check-idle-power-vcd-fault ir-report-fault check-eco-undo-fault corner-timing-fault scan-hop-timing-fault

check-scan: $(CHECK_DEP)
	scripts/scan_shift_sim.sh $(CHECK_DB) build/checks/scan_$(CHECK_STAGE)

check-scan-fault: $(PLACED)
	scripts/scan_shift_sim.sh --case tests/cases/scan_broken_chain.sed --expect-fail $(RESULTS)/3_place.odb build/checks/scan_broken
	scripts/scan_shift_sim.sh --case tests/cases/scan_sram_enabled.sed --expect-fail $(RESULTS)/3_place.odb build/checks/scan_sram

check-xprop:
	scripts/check_xprop.sh --engines $(ENGINES) --out build/checks/xprop

check-xprop-fault:
	rm -rf build/checks/xprop_fault
	mkdir -p build/checks/xprop_fault/rtl
	cp rtl/*.sv build/checks/xprop_fault/rtl/
	sed -i -f tests/cases/xcheck_lost_reset.sed build/checks/xprop_fault/rtl/acl_merge.sv
	! cmp -s rtl/acl_merge.sv build/checks/xprop_fault/rtl/acl_merge.sv
	! scripts/check_xprop.sh --engines $(ENGINES) --rtl build/checks/xprop_fault/rtl --out build/checks/xprop_fault/run > build/checks/xprop_fault.log
	grep -q "^XCHECK unknown result_valid" build/checks/xprop_fault.log

# Commands sent before core_clk runs, in Icarus and in two-state Verilator runs
# from random power-up states. The bad input gives the core's handshake levels
# back their synchronous reset alone.
check-clock-start:
	scripts/check_clock_start.sh --engines $(ENGINES) --out build/checks/clock_start

check-clock-start-fault:
	rm -rf build/checks/clock_start_fault
	mkdir -p build/checks/clock_start_fault
	cp -r rtl build/checks/clock_start_fault/
	patch -s -p1 -d build/checks/clock_start_fault < tests/cases/clock_start_no_preset.patch
	! scripts/check_clock_start.sh --engines $(ENGINES) --rtl build/checks/clock_start_fault/rtl --out build/checks/clock_start_fault/run > build/checks/clock_start_fault.log
	grep -q "^icarus: CLOCKSTART FAIL" build/checks/clock_start_fault.log
	grep -Eq "^verilator: [0-9]+ seeds run, [1-9][0-9]* failed" build/checks/clock_start_fault.log

check-gating: $(CHECK_DEP)
	python3 scripts/check_gating.py $(CHECK_DB)

check-gating-fault:
	mkdir -p build/checks
	! python3 scripts/check_gating.py tests/cases/gating_low_share.v > build/checks/gating_fault.log
	grep -q "^GATING CHECK FAIL: 90.00%" build/checks/gating_fault.log

check-vt: $(CHECK_DEP)
	python3 scripts/check_vt_share.py $(CHECK_DB)

check-vt-fault:
	mkdir -p build/checks
	! python3 scripts/check_vt_share.py tests/cases/vt_mostly_slvt.v > build/checks/vt_fault.log
	grep -q "^VT CHECK FAIL: SLVT 70.00%" build/checks/vt_fault.log

check-idle-power: $(SYNTHESIZED)
	python3 scripts/check_idle_power.py --netlist $(RESULTS)/1_2_yosys.v --out build/checks/idle_power

check-idle-power-fault: $(SYNTHESIZED)
	mkdir -p build/checks/idle_power_fault
	sed -f tests/cases/idle_power_open_gates.sed $(RESULTS)/1_2_yosys.v > build/checks/idle_power_fault/netlist.v
	test "$$(grep -c "ENA(1'b1)" build/checks/idle_power_fault/netlist.v)" -eq $$((2 * $(ENGINES)))
	! python3 scripts/check_idle_power.py --netlist build/checks/idle_power_fault/netlist.v --out build/checks/idle_power_fault/run > build/checks/idle_power_fault.log
	grep -q "^IDLE POWER CHECK FAIL: idle standard-cell power" build/checks/idle_power_fault.log

# On the routed database: the final netlist with its tree and hold buffers, and
# the flow's extracted parasitics.
check-idle-power-final: $(FINISHED)
	python3 scripts/check_idle_power.py --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
	  --out build/checks/idle_power_final

# The idle check must also fail when one engine's SRAM clock gate is held open.
check-idle-sram-fault: $(SYNTHESIZED)
	mkdir -p build/checks/idle_sram_fault
	sed -f tests/cases/idle_sram_gate_open.sed $(RESULTS)/1_2_yosys.v > build/checks/idle_sram_fault/netlist.v
	test "$$(grep -c "ENA(1'b1)" build/checks/idle_sram_fault/netlist.v)" -eq 1
	! python3 scripts/check_idle_power.py --netlist build/checks/idle_sram_fault/netlist.v --out build/checks/idle_sram_fault/run > build/checks/idle_sram_fault.log
	grep -q "^IDLE SRAM CHECK FAIL: 2 SRAM pins toggle in the idle window" build/checks/idle_sram_fault.log

# With the kit's SRAM Liberty as it stands, report_power takes no activity from
# the VCD on each SRAM's rd_out pins and the read-data registers' D pins, and
# the idle check must stop on it.
check-idle-power-vcd-fault: $(SYNTHESIZED)
	mkdir -p build/checks/idle_power_vcd_fault
	! python3 scripts/check_idle_power.py --netlist $(RESULTS)/1_2_yosys.v --kit-sram-liberty --out build/checks/idle_power_vcd_fault/run > build/checks/idle_power_vcd_fault.log
	grep -q "^IDLE POWER CHECK FAIL: $$((1024 * $(ENGINES))) pins take no activity from the VCD" build/checks/idle_power_vcd_fault.log

# ECO UNDO
# The ECO runs unchanged on a copy of the routed database, in a flow variant of
# its own. The derate in tests/cases/eco_undo_setup_loss.sdc reaches only RVT
# registers, of which routing leaves none, so every hold margin swap must be
# undone. The written database must then be the read one with the logged slew
# swaps, in masters and placement and in setup and hold at both corners.
.PHONY: check-eco-undo-fault check-eco-undo-compare-fault
ECO_UNDO_VARIANT := engines$(ENGINES)_eco_undo
ECO_UNDO := build/flow/results/asap7/acl_slice/$(ECO_UNDO_VARIANT)
ECO_UNDO_LOGS := build/flow/logs/asap7/acl_slice/$(ECO_UNDO_VARIANT)
ECO_UNDO_REPORTS := build/flow/reports/asap7/acl_slice/$(ECO_UNDO_VARIANT)
ECO_UNDO_LAYOUT := $(LAYOUT) FLOW_VARIANT=$(ECO_UNDO_VARIANT)
ECO_UNDO_SIGNED_OFF := $(addprefix $(RESULTS)/,5_route_routed.odb 5_route_routed.spef 5_route.sdc 5_route.odb 6_final.odb)
ECO_UNDO_CHECK = python3 scripts/check_eco_undo.py --log $(ECO_UNDO_LOGS)/5_4_eco.log \
  --flow-log build/flow/logs/asap7/acl_slice/engines$(ENGINES)/5_4_eco.log \
  --case tests/cases/eco_undo_setup_loss.sdc --read $(ECO_UNDO)/5_route_routed.odb --reports $(ECO_UNDO_REPORTS)

# Setup and hold of the named databases in the variant, each corner in a
# session of its own, all on one thread each and side by side.
define eco_undo_timing
	pids=; \
	for stage in $(1); do \
	  for corner in slow fast; do \
	    STAGE=$$stage REPORT=$(CURDIR)/$(ECO_UNDO_REPORTS)/$${stage}_timing_$$corner.txt \
	      $(ECO_UNDO_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/corner_timing.tcl CORNERS=$$corner NUM_CORES=1 \
	      RUN_LOG_NAME_STEM=$${stage}_timing_$$corner > /dev/null & pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status
endef

check-eco-undo-fault: $(FINISHED)
	rm -rf $(foreach kind,results logs reports objects,build/flow/$(kind)/asap7/acl_slice/$(ECO_UNDO_VARIANT))
	mkdir -p $(ECO_UNDO) $(ECO_UNDO_REPORTS)
	sha256sum $(ECO_UNDO_SIGNED_OFF) > $(ECO_UNDO)/signed_off.sha256
	cp $(RESULTS)/5_route_routed.odb $(RESULTS)/5_route_routed.spef $(ECO_UNDO)/
	cat $(RESULTS)/5_route.sdc tests/cases/eco_undo_setup_loss.sdc > $(ECO_UNDO)/5_route.sdc
	$(ECO_UNDO_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco NUM_CORES=4
	grep "FLW-0974" $(ECO_UNDO_LOGS)/5_4_eco.log
	ODB_IN=$(ECO_UNDO)/5_route_routed.odb ODB_OUT=$(ECO_UNDO)/eco_reference.odb ECO_LOG=$(ECO_UNDO_LOGS)/5_4_eco.log \
	  openroad -exit -no_init -no_splash -threads 1 scripts/eco_undo_reference.tcl
	ln -s 5_route.odb $(ECO_UNDO)/eco_written.odb
	cp $(RESULTS)/5_route.sdc $(ECO_UNDO)/eco_written.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_UNDO)/eco_reference.sdc
	$(call eco_undo_timing,eco_written eco_reference)
	$(ECO_UNDO_CHECK) --written $(ECO_UNDO)/5_route.odb
	sha256sum -c $(ECO_UNDO)/signed_off.sha256

# The check must fail on the written database with its first hold margin swap
# left in.
check-eco-undo-compare-fault: check-eco-undo-fault
	$(ECO_UNDO_LAYOUT) run RUN_SCRIPT=$(CURDIR)/tests/cases/eco_undo_swap_left.tcl RUN_LOG_NAME_STEM=eco_swap_left NUM_CORES=4 > /dev/null
	cp $(RESULTS)/5_route.sdc $(ECO_UNDO)/eco_swap_left.sdc
	$(call eco_undo_timing,eco_swap_left)
	! $(ECO_UNDO_CHECK) --written $(ECO_UNDO)/eco_swap_left.odb --written-stage eco_swap_left > $(ECO_UNDO_REPORTS)/compare_fault.log
	grep "^ECO UNDO problem: .* not a logged slew swap" $(ECO_UNDO_REPORTS)/compare_fault.log
	grep -q "^ECO UNDO CHECK FAIL: " $(ECO_UNDO_REPORTS)/compare_fault.log
	sha256sum -c $(ECO_UNDO)/signed_off.sha256

# The split by layer and the map come from the GUI heat map, so this runs
# openroad with -gui on an offscreen display.
ir-estimate: $(PLACED)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IR_DB=$(RESULTS)/3_place.odb \
	  IR_REPORTS=build/ir_estimate/engines$(ENGINES) IR_IMAGE=runs/ir_estimate_engines$(ENGINES).png \
	  openroad -no_init -gui -threads 4 -exit flow/scripts/ir_estimate.tcl

# HAND-OFF VIEWS
# From the routed database, one session a corner: its parasitics, its late
# and early timing models, and in the slow session the abstract and the
# netlist. Then the hand-off constraints of each mode and corner, and the GDS
# (doc/integration.rst). Each session runs on two threads.
VIEWS := build/views/engines$(ENGINES)
VIEWS_WORK := build/views/engines$(ENGINES)_work
VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift
VIEWS_FILES := acl_slice.lef acl_slice.v acl_slice.gds \
  $(foreach corner,$(VIEWS_CORNERS),acl_slice_$(corner).lib acl_slice_$(corner)_early.lib acl_slice_$(corner).spef \
  $(foreach mode,$(VIEWS_MODES),acl_slice_$(mode)_$(corner).sdc))
VIEWS_ENV = VIEWS_SDC=$(CURDIR)/constraints/flow.sdc
views: $(FINISHED)
	rm -rf $(VIEWS) $(VIEWS_WORK)
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_ENV) VIEWS_DIR=$(CURDIR)/$(VIEWS) VIEWS_WORK=$(CURDIR)/$(VIEWS_WORK) \
	    $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl CORNERS=$$corner NUM_CORES=2 \
	    RUN_LOG_NAME_STEM=6_views_$$corner || exit 1; \
	  for mode in $(VIEWS_MODES); do \
	    python3 flow/scripts/write_handoff_sdc.py --mode $$mode --corner $$corner \
	      --arrivals $(VIEWS_WORK)/clock_arrival_$$corner.tsv \
	      $$(test $$mode = shift && echo --pin-case constraints/shift_case.sdc) constraints/$$mode.sdc \
	      $(VIEWS)/acl_slice_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/acl_slice.gds
	for view in $(VIEWS_FILES); do \
	  test -s $(VIEWS)/$$view || { echo "VIEWS missing $$view"; exit 1; }; \
	done

# CHECK OF THE VIEWS
# The capacitance of every input pin but the clock pins in all four models,
# then each timing model against the flat routed block at its corner, with the
# same parasitics and constraints, arc by arc at every port, and setup and
# hold with a BUFx2_ASAP7_75t_R driving every data input on both sides, at
# the transitions on its input that the tables were measured at and between
# them; the abstract against the database; the hand-off constraints read
# without the sign-off helper.
.PHONY: check-views check-views-fault
VIEWS_CHECK := build/checks/views
VIEWS_CHECK_ARGS := --sdc constraints/flow.sdc --macro-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
check-views:
	rm -rf $(VIEWS_CHECK)
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_ENV) VIEWS_DIR=$(CURDIR)/$(VIEWS) CHECK_DIR=$(CURDIR)/$(VIEWS_CHECK) \
	    $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/scripts/check_views_flat.tcl CORNERS=$$corner NUM_CORES=2 \
	    RUN_LOG_NAME_STEM=6_views_check_$$corner || exit 1; \
	done
	python3 scripts/check_views.py --views $(VIEWS) --flat $(VIEWS_CHECK) --out $(VIEWS_CHECK) $(VIEWS_CHECK_ARGS)

# The check must fail on a slow model written with the port drivers in, on
# the late slow model offered as the early one, on an early model edited away
# from the late one, on slow models whose setup and hold tables are indexed
# by eight times the edge at the pin that they were measured at, on
# the abstract as write_abstract_lef leaves it, and on the sign-off
# constraints, which need the sign-off helper.
VIEWS_FAULT := build/checks/views_fault
check-views-fault:
	rm -rf $(VIEWS_FAULT)
	$(VIEWS_ENV) VIEWS_EXTRA_SDC=$(CURDIR)/tests/cases/views_port_drivers.sdc \
	  VIEWS_DIR=$(CURDIR)/$(VIEWS_FAULT)/views VIEWS_WORK=$(CURDIR)/$(VIEWS_FAULT)/work \
	  $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl CORNERS=slow NUM_CORES=2 \
	  RUN_LOG_NAME_STEM=6_views_fault
	$(VIEWS_ENV) VIEWS_DIR=$(CURDIR)/$(VIEWS_FAULT)/views CHECK_DIR=$(CURDIR)/$(VIEWS_FAULT)/check \
	  $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/scripts/check_views_flat.tcl CORNERS=slow NUM_CORES=2 \
	  RUN_LOG_NAME_STEM=6_views_fault_check
	! python3 scripts/check_views.py --views $(VIEWS_FAULT)/views --flat $(VIEWS_FAULT)/check \
	  --out $(VIEWS_FAULT)/check --corners slow --parts liberty $(VIEWS_CHECK_ARGS) > $(VIEWS_FAULT)/liberty.log
	grep -q "^FAIL slow clock_to_output result_" $(VIEWS_FAULT)/liberty.log
	mkdir -p $(VIEWS_FAULT)/late_as_early
	cp $(VIEWS)/acl_slice_slow.lib $(VIEWS_FAULT)/late_as_early/
	cp $(VIEWS)/acl_slice_slow.lib $(VIEWS_FAULT)/late_as_early/acl_slice_slow_early.lib
	! python3 scripts/check_views.py --views $(VIEWS_FAULT)/late_as_early --flat $(VIEWS_FAULT)/check \
	  --out $(VIEWS_FAULT)/check_late_as_early --corners slow --parts liberty $(VIEWS_CHECK_ARGS) \
	  > $(VIEWS_FAULT)/late_as_early.log
	grep -q "^FAIL slow clock_to_output_early key_ready" $(VIEWS_FAULT)/late_as_early.log
	mkdir -p $(VIEWS_FAULT)/early_edited
	cp $(VIEWS)/acl_slice_slow.lib $(VIEWS_FAULT)/early_edited/
	sed -f tests/cases/views_early_edited.sed $(VIEWS)/acl_slice_slow_early.lib \
	  > $(VIEWS_FAULT)/early_edited/acl_slice_slow_early.lib
	! python3 scripts/check_views.py --views $(VIEWS_FAULT)/early_edited --flat $(VIEWS_FAULT)/check \
	  --out $(VIEWS_FAULT)/check_early_edited --corners slow --parts liberty $(VIEWS_CHECK_ARGS) \
	  > $(VIEWS_FAULT)/early_edited.log
	grep -q "^FAIL slow early model differs from the late one" $(VIEWS_FAULT)/early_edited.log
	grep -q "^FAIL slow early model .* above the late model" $(VIEWS_FAULT)/early_edited.log
	mkdir -p $(VIEWS_FAULT)/index_scaled
	for model in acl_slice_slow acl_slice_slow_early; do \
	  sed -f tests/cases/views_index_scaled.sed $(VIEWS)/$$model.lib > $(VIEWS_FAULT)/index_scaled/$$model.lib || exit 1; \
	done
	! python3 scripts/check_views.py --views $(VIEWS_FAULT)/index_scaled --flat $(VIEWS_FAULT)/check \
	  --out $(VIEWS_FAULT)/check_index_scaled --corners slow --parts liberty $(VIEWS_CHECK_ARGS) \
	  > $(VIEWS_FAULT)/index_scaled.log
	grep -q "^FAIL slow hold ring_in_.* ps: model" $(VIEWS_FAULT)/index_scaled.log
	grep -q "^FAIL slow setup ring_in_.* ps: model" $(VIEWS_FAULT)/index_scaled.log
	mkdir -p $(VIEWS_FAULT)/raw
	cp $(VIEWS_FAULT)/work/acl_slice_raw.lef $(VIEWS_FAULT)/raw/acl_slice.lef
	cp $(VIEWS_FAULT)/views/acl_slice_slow.lib constraints/interface.sdc $(VIEWS_FAULT)/raw/
	cp constraints/func.sdc $(VIEWS_FAULT)/raw/acl_slice_func_slow.sdc
	! python3 scripts/check_views.py --views $(VIEWS_FAULT)/raw --flat $(VIEWS_FAULT)/check \
	  --out $(VIEWS_FAULT)/check --corners slow --modes func --parts abstract constraints \
	  $(VIEWS_CHECK_ARGS) > $(VIEWS_FAULT)/raw.log
	grep -q "^FAIL obstruction .* on M4 covers a pin" $(VIEWS_FAULT)/raw.log
	grep -q "^FAIL .*acl_slice_func_slow.sdc still needs the sign-off helper" $(VIEWS_FAULT)/raw.log

# The pin capacitance check must fail on a copy of the four models in which
# the fast early model gives ring_in_data[18] a long port wire.
VIEWS_PIN_CAP_FAULT := build/checks/views_pin_cap_fault
.PHONY: check-views-pin-cap-fault
check-views-pin-cap-fault:
	rm -rf $(VIEWS_PIN_CAP_FAULT)
	mkdir -p $(VIEWS_PIN_CAP_FAULT)/views
	cp $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/acl_slice_$(corner).lib $(VIEWS)/acl_slice_$(corner)_early.lib) \
	  $(VIEWS_PIN_CAP_FAULT)/views/
	sed -f tests/cases/views_pin_cap.sed $(VIEWS)/acl_slice_fast_early.lib > $(VIEWS_PIN_CAP_FAULT)/views/acl_slice_fast_early.lib
	test "$$(diff $(VIEWS)/acl_slice_fast_early.lib $(VIEWS_PIN_CAP_FAULT)/views/acl_slice_fast_early.lib | grep -c '^>')" -eq 1
	! python3 scripts/check_views.py --views $(VIEWS_PIN_CAP_FAULT)/views --out $(VIEWS_PIN_CAP_FAULT) \
	  --parts pin_capacitance > $(VIEWS_PIN_CAP_FAULT)/check.log
	grep "^FAIL pin capacitance ring_in_data\[18\]: 25.30 fF in the fast early model, over 5 fF in 1 of 4 models" \
	  $(VIEWS_PIN_CAP_FAULT)/check.log

# TWO COPIES AT THE TOP
# Two copies with the ring hop from the first to the second and top registers
# on key_ready and result_*, timed at each corner in a session of its own,
# flat from the hand-off netlist and parasitics and then with the timing
# models (late read with -max, early with -min), and compared port by port
# (doc/integration.rst). scripts/two_copy_netlist.py writes the top netlist
# and its ideal wires from the abstract. Each session runs on two threads.
# The ring hop is timed three ways, each in a folder of its own: wired
# straight (direct), and through a BUFx2_ASAP7_75t_R (bufx2) or a
# BUFx4_ASAP7_75t_R (bufx4) in front of each of the second copy's ring
# inputs. check-two-copy runs the three side by side, six threads in all, and
# fails if any of them fails; check-two-copy-HOP runs one.
.PHONY: check-two-copy check-two-copy-fault
TWO_COPY := build/two_copy_hops
TWO_COPY_HOPS := direct bufx2 bufx4
TWO_COPY_HOP_TARGETS := $(addprefix check-two-copy-,$(TWO_COPY_HOPS))
TWO_COPY_CORNERS := slow fast
TWO_COPY_EARLY := _early
.PHONY: $(TWO_COPY_HOP_TARGETS)

# $(1) output folder, $(2) ending of the early model's name, $(3) corners,
# $(4) ring hop
define two_copy_timing
	rm -rf $(1)
	mkdir -p $(1)
	python3 scripts/two_copy_netlist.py --lef $(VIEWS)/acl_slice.lef --hop $(4) \
	  --verilog $(1)/two_copy_top.v --spef $(1)/two_copy_top.spef
	for corner in $(3); do \
	  early=$(VIEWS)/acl_slice_$${corner}$(2).lib; \
	  test -s $$early || { echo "TWO COPY CHECK FAIL: no early model $$early"; exit 1; }; \
	  libs=$$(echo $$corner | tr a-z A-Z)_LIB_FILES; \
	  $(LAYOUT) print-$$libs | sed -n "s/^$$libs: //p" | tr ' ' '\n' | sed '/^$$/d' > $(1)/libs_$$corner.txt; \
	  test -s $(1)/libs_$$corner.txt || { echo "TWO COPY CHECK FAIL: no $$libs"; exit 1; }; \
	  python3 scripts/two_copy_spef.py $(VIEWS)/acl_slice_$$corner.spef $(1)/acl_slice_$${corner}_ports.spef || exit 1; \
	  for view in flat model; do \
	    TWO_COPY_VIEW=$$view TWO_COPY_CORNER=$$corner TWO_COPY_OUT=$(CURDIR)/$(1) \
	    CELL_LIBS=$(CURDIR)/$(1)/libs_$$corner.txt \
	    BLOCK_NETLIST=$(CURDIR)/$(VIEWS)/acl_slice.v BLOCK_SPEF=$(CURDIR)/$(1)/acl_slice_$${corner}_ports.spef \
	    LATE_LIB=$(CURDIR)/$(VIEWS)/acl_slice_$$corner.lib EARLY_LIB=$(CURDIR)/$$early \
	    TOP=acl_slice_pair TOP_NETLIST=$(CURDIR)/$(1)/two_copy_top.v \
	    TOP_SPEF=$(CURDIR)/$(1)/two_copy_top.spef TOP_SDC=$(CURDIR)/tests/cases/two_copy_top.sdc \
	    CLOCK_ARRIVALS=$(CURDIR)/$(VIEWS_WORK)/clock_arrival_$$corner.tsv \
	      sta -threads 2 -no_splash -exit scripts/two_copy_timing.tcl > $(1)/$${view}_$$corner.log 2>&1 \
	      || { grep -h "^Error" $(1)/$${view}_$$corner.log; echo "TWO COPY CHECK FAIL: $$view session at $$corner"; exit 1; }; \
	    tail -n 1 $(1)/$${view}_$$corner.log; \
	  done; \
	done
endef

# The comparison's output is kept in the hop's folder, where check-two-copy
# reads its verdict back.
$(TWO_COPY_HOP_TARGETS): check-two-copy-%:
	$(call two_copy_timing,$(TWO_COPY)/$*,$(TWO_COPY_EARLY),$(TWO_COPY_CORNERS),$*)
	python3 scripts/check_two_copy.py --dir $(TWO_COPY)/$* --hop $* --corners $(TWO_COPY_CORNERS) \
	  > $(TWO_COPY)/$*/check.log; \
	status=$$?; cat $(TWO_COPY)/$*/check.log; exit $$status

check-two-copy:
	status=0; \
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target $(TWO_COPY_HOP_TARGETS) || status=1; \
	for hop in $(TWO_COPY_HOPS); do \
	  grep -h "^TWO COPY CHECK \(PASS\|FAIL\): $$hop hop" $(TWO_COPY)/$$hop/check.log \
	    || { echo "TWO COPY CHECK FAIL: no verdict for the $$hop hop"; status=1; }; \
	done; \
	exit $$status

# The check must fail on hold when the late model is read as the early one.
TWO_COPY_FAULT := build/two_copy_fault
check-two-copy-fault:
	$(call two_copy_timing,$(TWO_COPY_FAULT),,slow,bufx2)
	! python3 scripts/check_two_copy.py --dir $(TWO_COPY_FAULT) --hop bufx2 --corners slow > $(TWO_COPY_FAULT)/check.log
	grep -q "^FAIL slow hold key_ready u_slice_a/key_ready" $(TWO_COPY_FAULT)/check.log

# SIGN-OFF
# Every stage to GDS, then the sign-off command in both modes and, beside it,
# the own checks on the routed database, the timing and skew reports one
# corner a session (the skew against the review's 5% window), and the hand-off
# views with their check, the two-copy timing and the power table; the IR
# report follows the sign-off command. The views are written first, since
# sign-off's rebuilt check holds the committed views to them; the own checks
# run meanwhile.
# The stages are brought up to date once, ahead of the recipe, and the makes
# inside it run with NO_REBUILD=1: when they stamped the stages' inputs side
# by side, one make's stamp went from under the other's, and five own checks
# of the run at 62512c9 were not made.
# Each part runs even when another fails; the target fails if any did.
# SIGNOFF PASS alone signs the block off.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_FLAGS ?=
signoff: $(FINISHED)
	mkdir -p build/signoff
	rm -f $(SIGNOFF_OUT).status build/signoff/views.status build/signoff/handoff.status
	( $(MAKE) --no-print-directory NO_REBUILD=1 views > build/signoff/views.log 2>&1; \
	  echo $$? > build/signoff/views.status; \
	  ( signoff run $(CONFIG) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1; \
	    echo $$? > $(SIGNOFF_OUT).status ) & \
	  ( $(MAKE) --no-print-directory NO_REBUILD=1 check-views check-two-copy power-report scan-hop-timing > build/signoff/handoff.log 2>&1; \
	    echo $$? > build/signoff/handoff.status ) & \
	  wait ) & \
	status=0; \
	$(MAKE) --no-print-directory -k NO_REBUILD=1 CHECK_STAGE=6_final STAGE=6_final WINDOW_PS=50 \
	  check-floorplan check-scan check-xprop check-clock-start check-gating check-vt check-idle-power-final \
	  corner-timing check-port-skew || status=1; \
	wait; \
	tail -n 1 $(SIGNOFF_OUT).log; \
	test "$$(cat $(SIGNOFF_OUT).status)" = 0 || status=1; \
	grep -h "VIEWS" build/signoff/views.log; \
	test "$$(cat build/signoff/views.status)" = 0 || status=1; \
	grep -h "CHECK\|VIEWS" build/signoff/handoff.log; \
	test "$$(cat build/signoff/handoff.status)" = 0 || status=1; \
	$(MAKE) --no-print-directory NO_REBUILD=1 ir-report || status=1; \
	exit $$status

# HAND-OFF REPORTS
.PHONY: ir-report ir-report-fault power-report virus-activity
# The IR report reads the full sign-off run in $(SIGNOFF_OUT), and fails if that
# run was made on another database than $(RESULTS)/6_final.odb.
IR_OUT := build/handoff/ir
ir-report: $(FINISHED)
	python3 scripts/ir_report.py --signoff $(SIGNOFF_OUT) --odb $(RESULTS)/6_final.odb --config $(CONFIG) \
	  --out $(IR_OUT) --png $(IR_OUT)/ir_virus125_{net}_engines$(ENGINES).png

# The IR report must fail on a voltage file with a renamed column and on one
# cut off inside a line.
ir-report-fault: $(FINISHED)
	for case in renamed truncated; do \
	  folder=build/handoff/ir_fault/$$case; \
	  rm -rf $$folder; mkdir -p $$folder/ir $$folder/power || exit 1; \
	  ln -s $(CURDIR)/$(SIGNOFF_OUT)/report.json $$folder/report.json; \
	  ln -s $(CURDIR)/$(SIGNOFF_OUT)/power/instances.tsv $$folder/power/instances.tsv; \
	  for file in VDD.log VSS.log VDD.voltage.csv; do ln -s $(CURDIR)/$(SIGNOFF_OUT)/ir/$$file $$folder/ir/$$file; done; \
	  cp tests/cases/ir_voltage_$$case.csv $$folder/ir/VSS.voltage.csv; \
	  ! python3 scripts/ir_report.py --signoff $$folder --config $(CONFIG) --out $$folder/out > $$folder.log || exit 1; \
	done
	grep -q "^IR REPORT FAIL: no voltage column" build/handoff/ir_fault/renamed.log
	grep -q "^IR REPORT FAIL: .*VSS.voltage.csv line 4 has 4 fields, not 6" build/handoff/ir_fault/truncated.log

# Power of the routed netlist with its parasitics under the virus, the
# sustained workload and idle, with the SRAMs at the specification's figures,
# as rst and csv in build/handoff/power.
power-report: $(FINISHED)
	python3 scripts/power_table.py --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef --out build/handoff/power

# The virus run's activity on the final netlist, as VCD and SAIF, for the
# chip's own IR analysis.
virus-activity: $(FINISHED)
	python3 scripts/virus_activity.py --odb $(RESULTS)/6_final.odb --out build/handoff/virus

clean:
	rm -rf build/flow build/stamps build/signoff build/checks
