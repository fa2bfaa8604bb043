# The port budgets hang on the register nearest the mean clock arrival, which
# the constraints pick when they are read. The SPEF goes in first so that the
# pick sees the routed wires, as sign-off's does. Read the other way round, the
# pick came from pin loads alone, and run release-3 timed hold from eq_ready
# 23 ps better than sign-off did (+8.3 against -14.7 ps at FF).
proc load_routed_stage {name spef} {
  global build
  read_technology
  read_db $build/$name.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints
  set_cell_limits
  set_parasitics
}
