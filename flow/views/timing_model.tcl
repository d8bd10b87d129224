# ----------------------------------------------------------------------------
# timing_model.tcl
# Liberty model of the routed block at one corner
# ----------------------------------------------------------------------------
# Each corner runs alone, because with several corners loaded the fast model
# takes the slow corner's clock-to-output delays.
set_thread_count $::env(VIEWS_THREADS)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The model SDC has no driving cell on the clock ports, which would
# otherwise count into every arc.
read_sdc $::env(VIEWS_MODEL_SDC)

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_CELL) \
  $::env(VIEWS_RAW_LIB)
