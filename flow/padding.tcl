# ---------------------------------------------------------------------------
# padding.tcl  Placement padding of every standard cell
# ---------------------------------------------------------------------------
# Runs 04 and 05 left about 26,000 violations after the first pass of detailed
# route, most of them end-of-line keep-out, spacing and shorts on M2, where the
# router reaches the M1 pins of abutting cells. One site of padding on each side
# leaves room for those accesses. The padding is not kept in the database, so
# every stage that legalizes sources this file before detailed_placement.
set_placement_padding -global -left 1 -right 1
