# Bad case of scripts/flat_timing.tcl: one slice copy gets no parasitics,
# so the annotation check must fail.
#   CASE=tests/cases/flat_missing_slice_spef.tcl CORNER=SS MODE=func sta -exit scripts/flat_timing.tcl
set slices {u_slice0 u_slice1 u_slice2}
