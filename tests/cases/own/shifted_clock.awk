# Shifted clock arrival in a release table

# Move one figure of one clock, level and corner by shift ns, on every source of parasitics
BEGIN { FS = OFS = "\t"; column = figure == "earliest" ? 5 : figure == "latest" ? 6 : 7 }

$1 == level && $2 == clock && $3 == corner { $column = sprintf("%.3f", $column + shift); moved++ }

{ print }

END { if (!moved) { print "shifted_clock: no row of " clock " of " level " at " corner > "/dev/stderr"; exit 1 } }
