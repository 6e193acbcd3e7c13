# ============================================================
# slow_output.sed : rpt_valid 10 ns later after the clock
# ============================================================
# The pin's delay rows start at 3 ns or more at every corner of the
# current views and its transition rows below 1 ns, so only the delays
# get the leading 1 that adds 10 ns.
/pin("rpt_valid")/,/^    }$/ {
  /^ *\(values(\)\{0,1\}"[1-9]\./ s/\([",]\)\([0-9]\.[0-9]\)/\11\2/g
}
