# CONSTRAINTS
set sdc_file constraints/dwc_tile_1200.func.sdc

# ROUTING
# The top's detailed routing left spacing faults beside eight tiles (run
# v1200a): an M6 wire of the tile 37 nm from its west edge met the top's VSS
# strap there, and vias that the top dropped just outside wgt_out_data[18]
# met the tile's own M4 beside that pin.
set edge_keepout 0.3
