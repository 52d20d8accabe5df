# design and kit
export DESIGN_NAME      ?= fde
export PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
export FLOW_VT          ?= L SL R
export FLOW_THREADS     ?= 4
# repair may not use the xp and x1p sizes: with them it moved more cells to
# SLVT (27.7% of cells against 18.6%) and gained no slack.
export FLOW_DONT_USE    ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* HB* ICG* *_ASAP7_75t_R
export SITE             ?= asap7sc7p5t

# floorplan
# the outline is frozen at the size that the cell area gave at 66% utilization;
# CORE_UTILIZATION and CORE_ASPECT size the core only while these two are empty
export CORE_UTILIZATION ?= 66
export CORE_ASPECT      ?= 1.5
export CORE_MARGIN      ?= 2.16
export CORE_WIDTH       ?= 122.418
export CORE_HEIGHT      ?= 183.600

# pins
export PIN_LAYER_SIDE   ?= M4
export PIN_LAYER_NORTH  ?= M5
export PIN_PITCH_EAST   ?= 0.48
export PIN_SCAN_SPREAD  ?= 1.92

# macros
export MACRO_WEST_UNITS ?= u_bin_in u_ebin_in u_td_ctrl u_eq_out u_eq_fifo u_err_fifo \
                           u_filter_x u_filter_y u_cr_x u_cr_y u_err_x u_err_y
export MACRO_EAST_UNITS ?= u_update_x u_update_y u_update_ctrl u_sym_fifo
export MACRO_HALO       ?= 2.16
export MACRO_PIN_CHANNEL ?= 3.24
export MACRO_COLUMN_GAP ?= 8.64
# The history column is frozen where the unit areas of release 1.0 put it. The
# clock gates of release 1.2 moved those areas by a site, which moved the
# macros and two via stacks of the M8 and M9 grid.
export MACRO_COLUMN_LEFT ?= 52.272

# tapcells
export TAP_CELL         ?= TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     ?= 25

# power grid
export PDN_RAIL_LAYERS  ?= M1 M2
export PDN_M9_WIDTH     ?= 1.6
export PDN_M9_PITCH     ?= 5.4
export PDN_M9_OFFSET    ?= 1.0
export PDN_MACRO_HALO   ?= 1.08
export PDN_STACK_CUTS   ?= 2
export PDN_MACRO_CUTS   ?= 4
export PDN_CUT_PITCH    ?= 0.114
# the modem feeds the straps from Pad-layer lines that cross the block east to
# west, one line of each net every PDN_FEED_PITCH, the two nets half a pitch apart
export PDN_FEED_PITCH   ?= 22.95
export PDN_FEED_WIDTH   ?= 4.0
export PDN_SUPPLY       ?= 0.7
export PDN_CELL_POWER   ?= 0.110
export PDN_MACRO_POWER  ?= 0.004

# scan
export SCAN_CHAINS      ?= 16
export SCAN_SWAP        ?= DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 DFFHQx4:SDFHx4

# placement
export ROUTING_LAYERS   ?= M2-M7
export PLACE_DENSITY    ?= 0.70
export PLACE_SEED       ?= 1
export PORT_BUFFER      ?= BUFx2_ASAP7_75t_L

# clock tree
# The tree builder builds the register tree from a BUFx16f root at the clock
# pin, with leaf clusters of up to 40 sinks. With the builder's own clusters the
# branches of the ungated registers took 374 buffers and 5.6 mW of the tree's
# 8.5 mW on the workload; on the placement of release 1.2 the tree had 688
# buffers with these against 900 with its own. The sram clock gates hang on a
# BUFx12f a half, on the net after the root buffer.
export CLOCK_WIRE_LAYER ?= M5
export CLOCK_ROUTING_LAYERS ?= M4-M7
export CTS_ROOT_BUFFER  ?= BUFx16f_ASAP7_75t_L
export CTS_BUFFERS      ?= BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_MAX_SKEW     ?= 25
export CTS_CLUSTER_SIZE ?= 40
export CTS_MACRO_CLOCK_PINS ?= clk rclk wclk
export CTS_MACRO_GATE   ?= ICGx5_ASAP7_75t_L
export CTS_MACRO_BUFFER ?= BUFx12f_ASAP7_75t_L
# The hold of the sram inputs: by hold buffers on the inputs (buffers), or by
# clocking the registers that drive them later from leaves of their own
# (leaves). The srams lead those registers by 50 ps of hold, 8 ps of
# uncertainty and 5 ps of derate at FF, 63 ps, and 4 ps more are kept at the
# tree stage because routing took up to 4 ps of the lead.
export CLOCK_SRAM_HOLD  ?= buffers
export CLOCK_MACRO_LEAD ?= 67
export CLOCK_LEAD_BUFFER ?= BUFx4f_ASAP7_75t_L
export CLOCK_MACRO_ROUNDS ?= 3
export SETUP_MARGIN     ?= 10
# hold is repaired only where it misses the margin, and only up to it; the
# margin allows for a top, where hold reads a few ps worse than in the block
export HOLD_MARGIN      ?= 8

# routing
export ROUTE_THREADS    ?= 8
# fill cells of each Vt, so that every gap matches the implant of its neighbours
export FILL_CELLS       ?= DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5

# threshold recovery
# On the routed layout, every cell off the clock tree takes the next slower
# threshold, SLVT to LVT and then LVT to RVT, where the setup slack at its
# outputs and at its drivers' outputs stays above RECOVER_SETUP_MARGIN (ps),
# and a register's hold slack above RECOVER_HOLD_MARGIN. RVT serves only here.
export RECOVER_STEPS    ?= SL L L R
export RECOVER_SETUP_MARGIN ?= 10
export RECOVER_HOLD_MARGIN ?= 8

# spares
# Clusters of spare cells on a diamond lattice, whose Manhattan circles of
# SPARE_LATTICE um cover the core, and more at the macros' edges, until every
# cell has each kind within SPARE_DISTANCE um. Cells are KIND:MASTER:COUNT of
# one cluster, of threshold SPARE_VT.
export SPARE_CELLS      ?= nand2:NAND2x1:2 nor2:NOR2x1:2 inv:INVx1:2 buf:BUFx4f:1 aoi21:AOI21x1:1 \
                           oai21:OAI21x1:1 xor2:XOR2x1:1 dff:SDFHx1:1 hold:HB1xp67:1 tielo:TIELOx1:1 tiehi:TIEHIx1:1
export SPARE_VT         ?= L
export SPARE_LATTICE    ?= 16
export SPARE_DISTANCE   ?= 20

# eco
# Slew and load are repaired to 10% inside their limits and setup to the margin
# of the clock tree stage. Hold is mended in modes func and shift on the
# extracted wires where an end is under ECO_HOLD_MARGIN plus
# ECO_HOLD_REPAIR_AIM, up to that sum. The margin is the 5.5 ps that the top
# is promised and 2.5 ps for the extraction: on the release 1.4 layout the
# stage read the ends that sign-off put under 12 ps up to 2.45 ps above
# sign-off, the input ports 1.2 ps on average and the registers 0.2 ps. The
# aim covers the 0.9 ps that ends moved once routed again and the 1.0 ps that
# a change in metal alone moved the ports. ECO_EDITS names a script of netlist
# edits.
export ECO_SLEW_MARGIN  ?= 10
export ECO_HOLD_MARGIN  ?= 8.0
# The clock tree's cells are sized on the extracted wires where their
# registers' mean arrival lies more than this many ps from the mean of all
# registers (no sizing where empty), with the sizes of
# ECO_CLOCK_BALANCE_BUFFERS and ECO_CLOCK_BALANCE_GATES and the mean taken
# over ECO_CLOCK_BALANCE_SAMPLE registers below a cell. On the routed layout
# the leaves' means spread over 24 ps while the registers of one leaf lie
# within 4 ps of each other; sized, the port registers' spread fell from 19.9
# to 11.5 ps.
export ECO_CLOCK_BALANCE_BAND ?= 2
export ECO_CLOCK_BALANCE_SAMPLE ?= 48
export ECO_CLOCK_BALANCE_BUFFERS ?= BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                    BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export ECO_CLOCK_BALANCE_GATES ?= ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L \
                                  ICGx5_ASAP7_75t_L
export ECO_HOLD_REPAIR_AIM ?= 2.0
export ECO_CAP_MARGIN   ?= 10
export ECO_SHIFT_SDC    ?= constraints/$(DESIGN_NAME)_shift.sdc
export ECO_EDITS        ?=
# cells and nets that a functional change adds are named after the unit that it changes
export ECO_PREFIX       ?= u_update_ctrl.eco1
