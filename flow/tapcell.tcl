# ----------------------------------------------------------------------------
# tapcell.tcl
# Row cutting around the macro keep-outs
# ----------------------------------------------------------------------------

# The kit has no tap or end cap cells, so rows are only cut where the
# macros and their keep-outs stand.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 10.0
