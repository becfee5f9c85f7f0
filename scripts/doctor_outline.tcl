# deliberate test fault: the die one row taller than the frozen outline
read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set row [[lindex [$block getRows] 0] getSite]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$row getHeight]}]]
puts "die raised to [ord::dbu_to_microns [[$block getDieArea] yMax]] um"
file mkdir $::env(OUTLINE_OUT)
write_db $::env(OUTLINE_OUT)/doctored.odb
