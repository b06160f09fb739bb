# Flow settings

# Design and kit
export DESIGN_NAME := trammel_gfs
export DESIGN_JSON ?= design.json
export LANES ?= 2
export FLOW_DIR ?= build/flow
export THREADS := 7

export KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export SRAM_LEFS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
export SRAM_SLOW_LIBS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export SRAM_FAST_LIBS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export SRAM_GDS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)
export CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

export FUNC_SDC := constraints/trammel_gfs_func.sdc
export SHIFT_SDC := constraints/trammel_gfs_shift.sdc

# Synthesis
export CLOCK_PERIOD_PS := 8510
export KEEP_NETS := outside conflict
export SYNTH_UNITS := tg_loader$$* tg_bank$$* tg_fetch$$* tg_lane$$* tg_edge$$* tg_solver$$* tg_outpack$$* tg_regs$$*
export SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_sdfbbp_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
  sg13g2_antennanp sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 \
  sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
export ABC_DRIVER := sg13g2_buf_4
export ABC_LOAD_PF := 0.006

# Floorplan
export CORE_UTILIZATION := 52
export ASPECT_RATIO := 1.5
# Fixed outline at RTL freeze: the core that 52 % and 3:2 gave for the frozen RTL
export CORE_WIDTH := 2835.36
export CORE_HEIGHT := 1890.00
export CORE_MARGIN := 12
export SITE := CoreSite
export SCAN_FLOP_MAP := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export LOADER_STRIP := 200
export LOADER_CELLS := u_loader.*
export CROSSBAR_CELLS := u_fetch.*
export CHANNEL_BUFFER := sg13g2_buf_4
# Most tied SRAM pins one tie cell drives, each macro with tie cells of its own
export MACRO_TIE_LOADS := 4
# Reset trees: each net over RESET_TREE_MIN_LOADS clear pins gets a tree within the fanout limit
export RESET_TREE_MIN_LOADS := 64
export RESET_TREE_LEAF_BUFFER := sg13g2_buf_4
export RESET_TREE_BUFFER := sg13g2_buf_8
export RESET_TREE_ROOT_BUFFER := sg13g2_buf_16
export BANK_CHANNEL := 170
export BANK_COLUMN_GAP := 90
export BANK_PAIR_GAP := 24
export CROSSBAR_COLUMN := 260
# Highest density of other cells in the crossbar column while the second placement pass runs, in percent
export CROSSBAR_COLUMN_DENSITY := 50
# Area of the solver's h registers, x0 y0 x1 y1 in um: between the two lanes, east of the crossbar column and west of
# lane 1's tile memory, inside the H-tree region from x 2,138.5 to 2,493 um and y 484.5 to 720.75 um
export SOLVER_H_AREA := 2145 500 2355 715
export MACRO_HALO := 12
export PIN_LAYER_HORIZONTAL := Metal3
export PIN_LAYER_VERTICAL := Metal2

# Power grid
export RAIL_WIDTH := 0.44
export MACRO_STRAP_WIDTH := 2.2
export MACRO_STRAP_PITCH := 40.0
export MACRO_STRAP_OFFSET := 28.0
export TOP_STRAP_WIDTH := 2.2
export TOP_STRAP_PITCH := 75.6
export TOP_STRAP_OFFSET := 13.6
export FEED_PITCH := 150

# Placement
export PLACE_DENSITY := 0.62
export PLACE_AGAIN_OVERFLOW := 0.11
# Empty sites right of every cell in each legalization, and on both sides of the strongest buffers and the clock
# gates (flow/spare_reach.tcl)
export PLACE_PADDING_SITES := 1
export PADDED_MASTERS := sg13g2_buf_16 sg13g2_slgcp_1
export SIGNAL_RC_LAYERS := Metal2 Metal3 Metal4
export CLOCK_RC_LAYERS := Metal4 Metal5
# Wire capacitance a micrometre for each routing layer, and the extraction's factors for the slow and fast corners
# (flow/wire_rc.tcl). The values were fitted to the typical-corner extraction of a routed layout against routed
# lengths (Metal2 0.160, Metal3 0.180, Metal4 0.179, Metal5 0.193); the global route's estimate works on its guides,
# which run shorter than the routes, and on run K1 it read the worst endpoints up to 0.8 ns better than the extraction
# of the same nets. Each layer's value is now scaled by the ratio of the extraction's to the estimate's fit on the
# guide lengths of run K1 (scripts/fit_guide_rc.py, run record *Wire estimate on the global route's guides*).
export WIRE_CAP_FF_UM := Metal2 0.165 Metal3 0.177 Metal4 0.205 Metal5 0.185
export WIRE_CAP_SCALE := slow 1.12 fast 0.88
export SLEW_MARGIN := 50
export CAP_MARGIN := 20
export SCAN_CHAINS := 8
export LITE_CHAINS := 1
export SPARE_REACH := 79
export SPARE_LIMIT := 80
export SYNC_FIRST_STAGE := *first_stage*
export SIGNAL_LAYERS := Metal2-Metal5
# The macros already close the vertical layers over most of the array, and a cut on Metal4 and Metal5 sends the
# long routes round the bank rows. Metal2 and Metal3 keep the cuts of run D1, whose detailed route ended clean:
# with 20 and 10 % there the detailed route's first pass left 94,000 violations, most of them on Metal2
# (run record *Global-route detours*)
export ROUTE_ADJUSTMENTS := Metal2 0.4 Metal3 0.3 Metal4 0.0 Metal5 0.0
export MACRO_CLOSED_LAYERS := Metal2 Metal3 Metal4
export MACRO_RIM := 8

# Clock tree
export CTS_ROOT_BUFFER := sg13g2_buf_16
export CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE := 8
# The kit's fanout limit, which every clock net is split to after the tree is built
export CLOCK_FANOUT_LIMIT := 8
export CTS_CLUSTER_DIAMETER := 60
export CTS_BUFFER_DISTANCE := 120
export CTS_TRUNK_BUFFER := sg13g2_buf_16
# Longest trunk or H-tree wire between two buffers, um. The stage count was once taken in integers, so 600 placed
# buffers up to 1,200 um apart; on run K4b's extraction a 700 um stage of sg13g2_buf_16 took 0.17 ns against 0.11
# ns for a buffer with no wire, so the trunk keeps its three stages of about 725 um.
export CTS_TRUNK_SPACING := 1000
export CTS_H_LEVELS := 6
export CTS_BALANCE_BUFFER := sg13g2_buf_8
export CTS_BALANCE_STEP := 0.1
export CTS_BALANCE_LIMIT := 16
export LITE_BALANCE_BUFFER := sg13g2_buf_2
export LITE_BALANCE_STEP := 0.12
export LITE_BALANCE_LIMIT := 40

# Timing repair after the tree
export SETUP_MARGIN := 0.05
export HOLD_MARGIN := 0.08
# Setup margin of the repairs at the global route: with the refitted estimate, run K1's global route still read the
# worst endpoints 0.2 to 0.4 ns better than the extraction of its detailed route, so the repair there aims higher and
# leaves the ECO the last few tens of endpoints
export GRT_SETUP_MARGIN := 0.20

# Timing ECO, first and second round
# On run C3 the ECO's estimate of its new nets read setup +0.05 ns and hold +0.08 ns, and sign-off then read -0.20 ns
# and -0.012 ns on them once routed, so the first round repairs with those gaps added to the usual margins. The
# second round works on the extraction of the first round's routes and repairs only what falls short of the usual
# margins. Slew and capacitance are repaired to sign-off's limits with a small margin: on run K1 the flow's margins
# of 50 and 20 % took 132 buffers into 164 nets on the extraction and setup from -0.73 to -1.18 ns.
# On run K3's detailed route the flow's own extraction read setup -0.11 ns where sign-off read +0.01 ns, so the
# extraction already holds about 0.12 ns of the gap; with the first round at 0.30 ns that run's ECO changed 211 cells
# and 473 nets, and its route then stalled in the crowded spot of the crossbar column. The first round aims at
# 0.10 ns, about 0.22 ns over sign-off's reading.
export ECO_SLEW_MARGINS := 10 0
export ECO_CAP_MARGINS := 10 0
export ECO_SETUP_MARGINS := 0.10 0.05
# Buffer for the macro outputs over their capacitance limit (flow/macro_outputs.tcl)
export MACRO_OUTPUT_BUFFER := sg13g2_buf_4
# Capacitance limit at which a macro output gets that buffer, pF: 90 % of the SRAM outputs' 64 fF, since sign-off's
# extraction of run K5's final layout read bank[1] A_DOUT[62] at 64.24 fF where the ECO's own had found none over
export MACRO_OUTPUT_CAP_LIMIT := 0.0576
# Buffer that the first round puts where the priority net reaches the arbiter, for revision B's leader mux and toggle
# (flow/prio_branch.tcl); the wire buffer above it is a buf_8 too
export PRIO_BRANCH_BUFFER := sg13g2_buf_8
# Distance in um beyond which a load of the branch buffer moves to a second buffer beside it
export PRIO_BRANCH_REACH := 300
export ECO_HOLD_MARGINS := 0.08 0.05
# Reach in um beside a new or resized cell, in its row and the rows next to it, within which unchanged cells may shift
# so that the cell finds room near its place (flow/eco.tcl)
export ECO_SHIFT_REACH := 10

# Routing
export ROUTE_LAYERS := Metal2-Metal5
export TRUNK_NDR_LAYERS := Metal2:Metal5
export TRUNK_NDR_WIDTH := 0.4
export TRUNK_NDR_SPACING := 0.42
export ANTENNA_CELL := sg13g2_antennanp
export ANTENNA_ROUNDS := 3
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Kit's extraction rules, read by the extraction ahead of the ECO
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The detailed route and its antenna rounds stop after 20 iterations: in run D1 the last few violations took the
# router over 40 more iterations on one or two cores. Each of the ECO's route calls stops after 10: in run K2 its
# first round reached 2 violations at the seventh pass and kept them through the 43rd, with passes growing to 8
# minutes on one core.
export DETAIL_ROUTE_ITERATIONS := 20
export ANTENNA_ROUTE_ITERATIONS := 10
export ECO_ROUTE_ITERATIONS := 10
# The detailed route runs alone at the end of the flow, so it takes twice the threads of the other stages.
export ROUTE_THREADS := 14

# Report
export PICTURE_WIDTH := 700
