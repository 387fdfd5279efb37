# Tile outlines that must fail

read_db build/bfn_tile/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
file mkdir build/bfn_tile/negative

# Make the die as tall as it is wide
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
puts "negative_outline: die made [$die dx] x [$die dx] database units"
write_db build/bfn_tile/negative/final_square.odb

# Put the cells in the first full pass's outline
# That tile routed at 53.5 % in a 85.536 x 56.7 um die with a 1.08 um margin.
set width [expr {round(85.536 * $units)}]
set height [expr {round(56.7 * $units)}]
set margin [expr {round(1.08 * $units)}]
$block setDieArea [odb::new_Rect 0 0 $width $height]
$block setCoreArea [odb::new_Rect $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts "negative_outline: die made 85.536 x 56.7 um"
write_db build/bfn_tile/negative/final_first_pass.odb
