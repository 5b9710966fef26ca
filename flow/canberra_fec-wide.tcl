# Layout settings of canberra_fec in the wide-bank derivative, read after the base's
# (specification, Wide-bank derivative: top floorplan)

# placement
# Keep the core reset synchronizer's registers in a box at the south mouth of the vertical
# channel, 20 um wide and 10 um deep, derived from the south engines' places: left to the placer,
# the port enable register moved 66 um west when the engine changed by a few hundred cells, and
# its path to dec_valid became the top's worst at -0.8 ps.
set reset_synchronizer_place {u_engine2 u_engine3 10.0 10.0}
set reset_synchronizer_registers {u_core_reset.distribution$_DFF_P_ u_core_reset.stage2$_DFF_P_ u_core_reset.stage1$_DFF_P_}

# routing
# Mend slew and load once more after the setup repair on the global routes, as in the engine:
# the repaired top left a 107 ps edge at one repeater at SS.
set limits_after_setup_repair 1
