# ============================================================
# moved_pin.sed : rpt_valid moved to the west edge
# ============================================================
# The pin keeps its layer and height, so only its edge is wrong.
/^  PIN rpt_valid$/,/^  END rpt_valid$/ s/RECT  *[0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  0 \1 0.72 \2 ;/
