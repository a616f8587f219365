# unread pads
# The scan_in pads drive nothing until the chains are stitched after global
# placement, so every pad cell of the top is kept through synthesis.
setattr -set keep 1 $::env(DESIGN_NAME)/pad_*
