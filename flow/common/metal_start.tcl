# Start of a metal-only change

source flow/common/kit.tcl
source flow/$level/setup.tcl
file mkdir $build_dir

# Read the checksums of the released layouts of both levels
proc release_sums {path} {
  set sums {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^([0-9a-f]{64})\s+(\S+)$} $line -> sum name]} {
      dict set sums $name $sum
    }
  }
  close $channel
  foreach name {final.def final.gds} {
    if {![dict exists $sums $name]} {
      error "metal start: $path names no $name"
    }
  }
  return $sums
}
set sums [release_sums $::env(METAL_SUMS)]
set band_sums [release_sums $::env(METAL_BAND_SUMS)]

proc sha256 {path} {
  if {![file exists $path]} {
    error "metal start: $path is missing"
  }
  return [lindex [exec sha256sum $path] 0]
}

# Refuse any base but the released layout
foreach {name path} [list final.def $::env(METAL_BASE_DEF) final.gds $::env(METAL_BASE_GDS)] {
  set sum [sha256 $path]
  if {$sum ne [dict get $sums $name]} {
    error "metal start: $path differs from the released $name (sha256 $sum, release [dict get $sums $name])"
  }
  puts "metal start: $path is the released $name"
}

# Refuse a partition other than the released one, whose layout the top's GDS takes in
foreach {name path} [list final.def $::env(METAL_BAND_DEF) final.gds $::env(METAL_BAND_GDS)] {
  set sum [sha256 $path]
  if {$sum ne [dict get $band_sums $name]} {
    error "metal start: $path differs from the released partition's $name (sha256 $sum, release [dict get $band_sums $name])"
  }
  puts "metal start: $path is the released partition's $name"
}

# Refuse a database that does not hold the released layout
read_kit {slow}
read_db $::env(METAL_START)
write_def $build_dir/start.def
if {[sha256 $build_dir/start.def] ne [dict get $sums final.def]} {
  error "metal start: $::env(METAL_START) does not hold the released layout, its DEF differs from the released final.def"
}
puts "metal start: $::env(METAL_START) holds the released layout"

# Write the routed netlist for the binding
write_verilog $build_dir/start.v
puts "metal start: wrote $build_dir/start.v"
