# The die is made a fifth less high than the setting, with the rows left as they are.
set block [ord::get_db_block]
set die [$block getDieArea]
$die set_yhi [expr {[$die yMax] - [$die dy] / 5}]
$block setDieArea $die
