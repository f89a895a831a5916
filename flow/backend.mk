BACKEND_THREADS ?= 8
# margins of the timing repair on global route parasitics, in ps, and its bounds of delay cells and plain
# hold buffers in % of instances. in run signoff-10 the first 600 endpoints of the delay-cell pass took the
# hold total from -10.6 to -0.9 ns with about 1.0% of cell area. with the extracted wire capacitance the
# global route of run signoff-11 read setup 2.2 ps better than the routed design on average over the 422
# endpoints near the limit, and 13.8 ps at the tenth percentile (trial rc-1), hence a setup margin of 20
GRT_SETUP_MARGIN_PS ?= 20
GRT_HOLD_MARGIN_PS ?= 10
GRT_HOLD_BUFFER_PCT ?= 1
GRT_BUFFER_PCT ?= 0.5
# the clock eco on the routed design: registers this much after their group's mean shift arrival at ss have
# their detoured clock nets routed again, a net counting as detoured at this ratio of routed length to pin span.
# a tree buffer goes to lvt only while the register clock pins below it stay under this slew at the typical
# corner (the hold eco buffers those over 58 ps) and while every register below it launches its functional
# paths with this much setup slack at ss. at 20 ps the ingress branches kept group 2's window at 76.7 ps (run
# signoff-27); at 10 ps it came to 72.4 ps and the worst launch slack to 8.5 ps (trial clock-9)
CLOCK_LATE_PS ?= 20
CLOCK_DETOUR ?= 1.3
CLOCK_TRIM_SLEW_PS ?= 56
CLOCK_TRIM_SETUP_PS ?= 10
# area recovery on the routed design, ahead of the hold eco: logic cells with this much setup slack at ss are
# taken to the smallest cell of their function, while every path through them keeps the kept slack and their
# output slew stays under the limit (specification, section Floorplan)
AREA_CANDIDATE_PS ?= 50
AREA_KEEP_PS ?= 40
AREA_SLEW_PS ?= 120
# the hold eco on the routed design: hold margins in ps by round, the setup it must leave, and the clock pin
# slew at the typical corner above which a leaf's far pins get a buffer of their own (the limit is 60 ps).
# sign-off read the worst shift hold 2.1 ps worse than the eco's own timing, the other modes within 0.1 ps
# (run signoff-12), hence the wider shift margin. a third round stands behind the second: in run signoff-20 the
# second round put a buffer on u_ahb_regs.req_wdata[30]/D for its rising edge, read at -0.3 ps, and the falling
# edge, whose hold time at the sharper slew behind the new buffer was 8.3 ps against -5.5, then missed by 5.1 ps.
# a fourth round stands behind the third: after the clock eco the third round's route left a line-buffer input at
# -1.2 ps in func and capture at ff (run signoff-27), and a fourth round mended it with one chain (trial eco-10)
ECO_ROUNDS ?= 4
ECO_HOLD_MARGIN_PS ?= 4 1
ECO_SHIFT_HOLD_MARGIN_PS ?= 5.5 2.5
ECO_SETUP_MARGIN_PS ?= 10
# endpoints under this setup slack get their path cells upsized in the round. the eco's sessions read setup
# within 0.04 ps of sign-off on the same database (-1.56 against -1.564 ps in run signoff-22, +1.87 against +1.9
# in signoff-23), so the margin is for the resized cells' own nets, which are routed again, and for the timing
# of the other corners, which the repair does not look at
ECO_SETUP_REPAIR_PS ?= 2
ECO_CLOCK_SLEW_PS ?= 58
ECO_CLOCK_BUFFER ?= BUFx4f_ASAP7_75t_SL
# signal pins over this slew at the slow corner get a buffer (the limit is 320 ps). run signoff-18 met two nets
# over the limit that were already there on the routed design ahead of the eco, at 413 and 377 ps, and its eco
# read the worst of them 2.4 ps above sign-off
ECO_SLEW_PS ?= 300
ECO_SLEW_BUFFER ?= BUFx4f_ASAP7_75t_L
# the shift trim after the hold eco: the masters tried in place for each cell of the delay strings of groups 0
# to 2 and for group 3's scan_clk3 port buffer. in trials tune-4 and tune-5 on the final wires of run signoff-30 a
# hb1xp67 in lvt moved group 2 by 5.1 to 6.2 ps against its bufx2 in lvt, and a bufx6f in slvt moved group 3 by
# -3.3 to -4.4 ps against the bufx12f in slvt (specification, section Clocks and modes)
TRIM_STRING_CELLS ?= BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL HB1xp67_ASAP7_75t_L \
    HB1xp67_ASAP7_75t_SL
TRIM_PORT_CELLS ?= BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
    BUFx12f_ASAP7_75t_SL
# the shift in ps that the trim's route may give each group's band, taken against the room between two groups when
# the trim chooses. on run signoff-32 the route moved group 2's band by 0.6 to 0.7 ps after its prediction
TRIM_ROUTE_ALLOWANCE_PS ?= 1.0
BACKEND_ENV = $(FLOW_ENV) FLOW_THREADS=$(BACKEND_THREADS) FLOW_GRT_SETUP_MARGIN_PS=$(GRT_SETUP_MARGIN_PS) \
    FLOW_GRT_HOLD_MARGIN_PS=$(GRT_HOLD_MARGIN_PS) FLOW_GRT_HOLD_BUFFER_PCT=$(GRT_HOLD_BUFFER_PCT) FLOW_GRT_BUFFER_PCT=$(GRT_BUFFER_PCT) \
    FLOW_ECO_HOLD_MARGIN_PS="$(ECO_HOLD_MARGIN_PS)" FLOW_ECO_SHIFT_HOLD_MARGIN_PS="$(ECO_SHIFT_HOLD_MARGIN_PS)" \
    FLOW_CLOCK_LATE_PS=$(CLOCK_LATE_PS) FLOW_CLOCK_DETOUR=$(CLOCK_DETOUR) FLOW_CLOCK_TRIM_SLEW_PS=$(CLOCK_TRIM_SLEW_PS) \
    FLOW_CLOCK_TRIM_SETUP_PS=$(CLOCK_TRIM_SETUP_PS) \
    FLOW_AREA_CANDIDATE_PS=$(AREA_CANDIDATE_PS) FLOW_AREA_KEEP_PS=$(AREA_KEEP_PS) FLOW_AREA_SLEW_PS=$(AREA_SLEW_PS) \
    FLOW_ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) FLOW_ECO_SETUP_REPAIR_PS=$(ECO_SETUP_REPAIR_PS) \
    FLOW_ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) \
    FLOW_ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) FLOW_ECO_SLEW_PS=$(ECO_SLEW_PS) FLOW_ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) \
    FLOW_TRIM_STRING_CELLS="$(TRIM_STRING_CELLS)" FLOW_TRIM_PORT_CELLS="$(TRIM_PORT_CELLS)" \
    FLOW_TRIM_ROUTE_ALLOWANCE_PS=$(TRIM_ROUTE_ALLOWANCE_PS)
BACKEND_OPENROAD = $(FLOW_OPENROAD) -no_init -no_splash -exit -threads $(BACKEND_THREADS)
BACKEND_SETUP := flow/backend_setup.tcl $(FLOW_CELL_LIBS) $(FLOW_MACRO_LIBS)
BACKEND_MODES := func shift capture
BACKEND_CORNERS := ss ff

BACKEND_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef)
BACKEND_GDS := $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: cts-tree cts route-global-setup route-global route clock-eco area-eco eco shift-trim finish finish-views backend-reports backend-image

cts-tree: flow-place
	@$(FLOW_STAMP) --stage cts --stamp $(FLOW_DIR)/4_0_tree.stamp --log $(FLOW_DIR)/logs/4_0_tree.log \
	    --inputs $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/scan_chains.txt $(BACKEND_SETUP) $(FLOW_SDC) flow/cts.tcl \
	        flow/clock_measure.tcl flow/scan_reorder.tcl \
	    --settings THREADS=$(BACKEND_THREADS) \
	    --outputs $(FLOW_DIR)/4_0_tree.odb $(FLOW_DIR)/4_scan_chains.txt \
	    -- $(BACKEND_ENV) $(BACKEND_OPENROAD) flow/cts.tcl
	@cat $(FLOW_DIR)/reports/cts.txt

cts: cts-tree
	@$(FLOW_STAMP) --stage cts-repair --stamp $(FLOW_DIR)/4_cts.stamp --log $(FLOW_DIR)/logs/4_1_repair.log \
	    --inputs $(FLOW_DIR)/4_0_tree.odb $(BACKEND_SETUP) $(FLOW_SDC) flow/cts_repair.tcl \
	    --settings THREADS=$(BACKEND_THREADS) \
	    --outputs $(FLOW_DIR)/4_cts.odb \
	    -- $(BACKEND_ENV) $(BACKEND_OPENROAD) flow/cts_repair.tcl
	@cat $(FLOW_DIR)/reports/cts_repair.txt

route-global-setup: cts
	@$(FLOW_STAMP) --stage grt --stamp $(FLOW_DIR)/5_1_grt_setup.stamp --log $(FLOW_DIR)/logs/5_1_grt.log \
	    --inputs $(FLOW_DIR)/4_cts.odb $(BACKEND_SETUP) $(FLOW_SDC) flow/grt.tcl \
	    --settings THREADS=$(BACKEND_THREADS) SETUP_MARGIN=$(GRT_SETUP_MARGIN_PS) \
	    --outputs $(FLOW_DIR)/5_1_grt_setup.odb \
	    -- $(BACKEND_ENV) $(BACKEND_OPENROAD) flow/grt.tcl
	@cat $(FLOW_DIR)/reports/grt.txt

route-global: route-global-setup
	@$(FLOW_STAMP) --stage grt-hold --stamp $(FLOW_DIR)/5_1_grt.stamp --log $(FLOW_DIR)/logs/5_1_grt_hold.log \
	    --inputs $(FLOW_DIR)/5_1_grt_setup.odb $(BACKEND_SETUP) $(FLOW_SDC) flow/grt_hold.tcl flow/hold_mend.tcl \
	    --settings THREADS=$(BACKEND_THREADS) SETUP_MARGIN=$(GRT_SETUP_MARGIN_PS) HOLD_MARGIN=$(GRT_HOLD_MARGIN_PS) \
	        HOLD_BUFFERS=$(GRT_HOLD_BUFFER_PCT) BUFFERS=$(GRT_BUFFER_PCT) \
	    --outputs $(FLOW_DIR)/5_1_grt.odb \
	    -- $(BACKEND_ENV) $(BACKEND_OPENROAD) flow/grt_hold.tcl
	@cat $(FLOW_DIR)/reports/grt_hold.txt

route: route-global
	@$(FLOW_STAMP) --stage drt --stamp $(FLOW_DIR)/5_route.stamp --log $(FLOW_DIR)/logs/5_2_route.log \
	    --inputs $(FLOW_DIR)/5_1_grt.odb $(BACKEND_SETUP) $(FLOW_SDC) flow/drt.tcl \
	    --settings THREADS=$(BACKEND_THREADS) \
	    --outputs $(FLOW_DIR)/5_route.odb \
	    -- $(BACKEND_ENV) $(BACKEND_OPENROAD) flow/drt.tcl
	@cat $(FLOW_DIR)/reports/drt.txt

clock-eco: route
	@$(FLOW_STAMP) --stage clock-eco --stamp $(FLOW_DIR)/5_2_clock.stamp --log $(FLOW_DIR)/logs/5_2_clock.log \
	    --inputs $(FLOW_DIR)/5_route.odb $(BACKEND_SETUP) flow/clock_eco.sh flow/clock_eco.tcl flow/clock_eco_launch.tcl \
	        flow/eco_extract.tcl flow/shift_sdc.tcl constraints/shift.sdc constraints/func.sdc \
	    --settings THREADS=$(BACKEND_THREADS) LATE=$(CLOCK_LATE_PS) DETOUR=$(CLOCK_DETOUR) SLEW=$(CLOCK_TRIM_SLEW_PS) \
	        SETUP=$(CLOCK_TRIM_SETUP_PS) \
	    --outputs $(FLOW_DIR)/5_2_clock.odb \
	    -- $(BACKEND_ENV) sh flow/clock_eco.sh
	@cat $(FLOW_DIR)/reports/clock_eco.txt

area-eco: clock-eco
	@$(FLOW_STAMP) --stage area-eco --stamp $(FLOW_DIR)/5_2_area.stamp --log $(FLOW_DIR)/logs/5_2_area.log \
	    --inputs $(FLOW_DIR)/5_2_clock.odb $(BACKEND_SETUP) flow/area_eco.sh flow/area_eco.tcl \
	        flow/eco_extract.tcl constraints/func.sdc \
	    --settings THREADS=$(BACKEND_THREADS) CANDIDATE=$(AREA_CANDIDATE_PS) KEEP=$(AREA_KEEP_PS) SLEW=$(AREA_SLEW_PS) \
	    --outputs $(FLOW_DIR)/5_2_area.odb \
	    -- $(BACKEND_ENV) sh flow/area_eco.sh
	@cat $(FLOW_DIR)/reports/area_eco.txt

eco: area-eco
	@$(FLOW_STAMP) --stage eco --stamp $(FLOW_DIR)/5_3_eco.stamp --log $(FLOW_DIR)/logs/5_3_eco.log \
	    --inputs $(FLOW_DIR)/5_2_area.odb $(BACKEND_SETUP) flow/eco.sh flow/eco_extract.tcl flow/eco_slack.tcl flow/shift_sdc.tcl \
	        flow/eco.tcl flow/eco_route.tcl $(foreach mode,$(BACKEND_MODES),constraints/$(mode).sdc) \
	    --settings THREADS=$(BACKEND_THREADS) ROUNDS=$(ECO_ROUNDS) HOLD_MARGIN="$(ECO_HOLD_MARGIN_PS)" \
	        SHIFT_HOLD_MARGIN="$(ECO_SHIFT_HOLD_MARGIN_PS)" SETUP_MARGIN=$(ECO_SETUP_MARGIN_PS) \
	        SETUP_REPAIR=$(ECO_SETUP_REPAIR_PS) \
	        CLOCK_SLEW=$(ECO_CLOCK_SLEW_PS) CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) \
	        SLEW=$(ECO_SLEW_PS) SLEW_BUFFER=$(ECO_SLEW_BUFFER) \
	    --outputs $(FLOW_DIR)/5_3_eco.odb \
	    -- $(BACKEND_ENV) sh flow/eco.sh $(ECO_ROUNDS)
	@cat $(FLOW_DIR)/reports/eco.txt

shift-trim: eco
	@$(FLOW_STAMP) --stage shift-trim --stamp $(FLOW_DIR)/5_4_trim.stamp --log $(FLOW_DIR)/logs/5_4_trim.log \
	    --inputs $(FLOW_DIR)/5_3_eco.odb $(BACKEND_SETUP) flow/shift_trim.sh flow/shift_trim.tcl flow/shift_groups.tcl \
	        scripts/clock_groups.tcl flow/eco_slack.tcl constraints/func.sdc constraints/capture.sdc \
	        flow/eco_extract.tcl flow/eco_route.tcl flow/shift_sdc.tcl constraints/shift.sdc \
	    --settings THREADS=$(BACKEND_THREADS) STRING_CELLS="$(TRIM_STRING_CELLS)" PORT_CELLS="$(TRIM_PORT_CELLS)" \
	        ROUTE_ALLOWANCE=$(TRIM_ROUTE_ALLOWANCE_PS) \
	    --outputs $(FLOW_DIR)/5_4_trim.odb \
	    -- $(BACKEND_ENV) sh flow/shift_trim.sh
	@cat $(FLOW_DIR)/reports/shift_trim.txt

finish: shift-trim backend-reports backend-image

finish-views: shift-trim
	@$(FLOW_STAMP) --stage finish --stamp $(FLOW_DIR)/6_final.stamp --log $(FLOW_DIR)/logs/6_finish.log \
	    --inputs $(FLOW_DIR)/5_4_trim.odb flow/backend_setup.tcl flow/finish.tcl scripts/stream_gds.py \
	    --outputs $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v \
	        $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.gds \
	    -- sh -c '$(BACKEND_ENV) $(BACKEND_OPENROAD) flow/finish.tcl && \
	        $(FLOW_PYTHON) scripts/stream_gds.py --def $(FLOW_DIR)/6_final.def \
	        --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt --lef $(BACKEND_LEFS) --gds $(BACKEND_GDS) \
	        --black-box "fakeregfile_.*" --top $(FLOW_TOP) --out $(FLOW_DIR)/6_final.gds'

backend-reports: finish-views
	@$(FLOW_STAMP) --stage reports --stamp $(FLOW_DIR)/6_reports.stamp --log $(FLOW_DIR)/logs/6_reports.log \
	    --inputs $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(BACKEND_SETUP) flow/clock_measure.tcl \
	        flow/report_timing.tcl flow/shift_sdc.tcl $(foreach mode,$(BACKEND_MODES),constraints/$(mode).sdc) \
	    --settings MODES="$(BACKEND_MODES)" CORNERS="$(BACKEND_CORNERS)" \
	    --outputs $(foreach mode,$(BACKEND_MODES),$(foreach corner,$(BACKEND_CORNERS) tt,$(FLOW_DIR)/reports/timing_$(mode)_$(corner).txt)) \
	    -- sh -c 'for mode in $(BACKEND_MODES); do for corner in $(BACKEND_CORNERS) tt; do \
	        $(BACKEND_ENV) REPORT_MODE=$$mode REPORT_CORNER=$$corner $(BACKEND_OPENROAD) flow/report_timing.tcl || exit 1; \
	        done; done'
	@grep -h -v "^$$" $(foreach mode,$(BACKEND_MODES),$(foreach corner,$(BACKEND_CORNERS) tt,$(FLOW_DIR)/reports/timing_$(mode)_$(corner).txt)) | \
	    grep "^\(func\|shift\|capture\) "

# the clock tree picture is left out when LAYOUT_CLOCK_IMAGE is empty
LAYOUT_CLOCK_IMAGE ?= doc/clock_trees_routed.png

backend-image: finish-views
	@$(FLOW_STAMP) --stage image --stamp $(FLOW_DIR)/6_image.stamp --log $(FLOW_DIR)/logs/6_image.log \
	    --inputs $(FLOW_DIR)/6_final.def $(BACKEND_LEFS) scripts/layout_image.py \
	    --settings CLOCK_IMAGE=$(LAYOUT_CLOCK_IMAGE) \
	    --outputs doc/layout_routed.png $(LAYOUT_CLOCK_IMAGE) \
	    -- $(FLOW_PYTHON) scripts/layout_image.py --def $(FLOW_DIR)/6_final.def --lef $(BACKEND_LEFS) \
	        --png doc/layout_routed.png $(if $(LAYOUT_CLOCK_IMAGE),--clock-png $(LAYOUT_CLOCK_IMAGE)) --width 1100
