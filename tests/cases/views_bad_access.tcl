# The abstract as its writer left it, with every layer obstructed over the bounding box and the pins under the
# obstructions, on which the view check must fail.
set lef $views/raw/cli_rsrp.lef
