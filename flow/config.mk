# floorplan
export CORE_UTILIZATION := 52
export CORE_ASPECT := 1.6
export CORE_MARGIN := 1.08
# outline frozen at RTL freeze, from 52% utilization of the frozen netlist at 1.6:1
export CORE_WIDTH := 225.504
export CORE_HEIGHT := 140.940
export FIELD_OFFSET := 4.0
# a 15.3 um pin channel leaves rows of just over 14 um inside the halos, the
# narrowest that still get taps
export PIN_CHANNEL := 15.3
export MACRO_HALO_X := 0.54
export MACRO_HALO_Y := 1.08
export ROW_MIN_WIDTH := 14.0

# pins
export PIN_PITCH := 0.192

# taps
export TAP_DISTANCE := 25

# routing layers
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# placement
export PLACE_DENSITY := 0.62
export NORTH_PORT_BUFFER := BUFx4_ASAP7_75t_R
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFHQN* SDFL*

# spare cells for a metal-only fix, about 1% of the logic cells in clusters of twelve,
# shared out over bins of the core by the logic placed in each
export SPARE_SHARE := 0.01
export SPARE_COLUMNS := 10
export SPARE_ROWS := 6
export SPARE_FLAVOUR := R
# with the tie cell
export SPARE_CLUSTER_CELLS := 13

# scan
export SCAN_CHAINS := 8
export LOCKUP_CELL := DLLx1_ASAP7_75t_R
# after the tree, a chain steps to a leaf whose clock is at most this much later (ps)
export SCAN_LEAF_STEP := 10
# and takes a lockup latch to a leaf whose clock is not this much earlier (ps)
export SCAN_LOCKUP_MARGIN := 20

# clock tree
export MIN_CLOCK_LAYER := M4
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW := 50
# srams clocked this much ahead of the registers, for the hold at their inputs (ps)
export SRAM_CLOCK_ADVANCE := 40
export CLOCK_INSERTION_MAX := 350
export CLOCK_SKEW_MAX := 80
export PORT_REGISTER_OFFSET_MAX := 30

# timing repair
export SETUP_MARGIN := 15
# share of the paths with slack that give it up for power, after the tree and on the
# routed database
export POWER_RECOVERY := 100
# Hold is repaired to its margin only on the routed database (ECO_HOLD_MARGIN), since
# the estimates before routing call for cells that the extracted layout doesn't need.
export HOLD_MARGIN := 0

# routing
export ROUTING_ADJUSTMENT := 0.25

# fill, and the cells that the netlist for equivalence leaves out
# each flavour has its own implant layer, and a gap takes fillers of its neighbours' flavour
export FILL_CELLS := $(foreach tag,L SL R,FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export PHYSICAL_ONLY_CELLS := $(FILL_CELLS) $(TAP_CELL)

# eco on the routed database, one corner a session: hold at the fast corner, then
# setup at the slow one, each repaired where it has less than this in hand
export ECO_HOLD_MARGIN := 5
export ECO_SETUP_MARGIN := 20
# slew and load kept this share under their limits on the routed database, since
# sign-off's extraction at the slow corner reads long nets slower than the flow's (%)
export ECO_SLEW_MARGIN := 20
