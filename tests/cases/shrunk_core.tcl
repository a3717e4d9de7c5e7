read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# SHRUNK CORE
# The core loses a tenth of its height, which puts the floorplan near 57%.
set core [$block getCoreArea]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] * 9 / 10}]
$block setCoreArea $smaller

write_db $::env(BAD_DB)
