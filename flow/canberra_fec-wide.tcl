# Layout settings of canberra_fec in the wide-bank derivative, read after the base's
# (specification, Wide-bank derivative: top floorplan)
