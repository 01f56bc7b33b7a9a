# compact derivative, release 2.0
include flow/djt.mk

# release 1.2's patched sources, made by the base level (make tag-sum-source)
DESIGN_JSON           := build/djt_tag_sum/src/design.json

# The derivative's flow runs beside release 1.1's, which keeps its eight threads.
THREADS               := 6

# floorplan
CORE_UTILIZATION      := 55

# Rebuilds of release 1.1 spread by 2.3 ps of setup, 2.9 ps of hold and 32 ps of worst slew at sign-off. The setup
# and hold targets sit 4 ps or more past the release's, and the slew targets 15 ps, which is less than that spread.
SETUP_MARGIN_PS       := 8
HOLD_MARGIN_PS        := 14
ECO_SPLIT_SLEW_PS     := 300
ECO_DATA_SLEW_PS      := 295
ECO_SETUP_MARGIN_PS   := 6
ECO_HOLD_MARGIN_PS    := 5

# power grid
# The cells' power density rises by a quarter, and VDD had 0.3 points to spare at the jet-list regfiles, so the M7
# straps come twice as often. M7 carries almost no signal wire.
PDN_M7_PITCH          := 2.7

# placement and clock trees
# Both stages end in a session that mirrors the cells again in an order of their own (flow/mirror.tcl), because
# optimize_mirroring's order changes from run to run.
MIRROR_SCRIPT         := flow/mirror.tcl

# engineering change on the routed layout
# The denser core leaves nets of up to 128 loads near the slew limit after routing, and a BUFx4f given half of
# such a net read 729 ps (run compact-1), so the split takes the strongest buffer of the flavour.
ECO_SPLIT_BUFFER      := BUFx12f_ASAP7_75t_SL
# A path's endpoint can stay under the margin after its worst path's cells are swapped, when another path to it
# takes over (u_lane0.y_cosine_high[23] from a beam register in run compact-1, -10.2 ps after six passes).
ECO_SETUP_PASSES      := 12
ECO_EARLY_LEAVES      := 1

# finish
# The final database goes without the router's pin-access points (flow/clear_access.tcl), whose stored order
# follows memory addresses, so that a clean rebuild writes it byte for byte.
ACCESS_CLEAR_SCRIPT   := flow/clear_access.tcl
