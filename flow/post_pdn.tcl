foreach inst $::held_cells {
  $inst setDoNotTouch 1
}

source $::env(MCRX_FLOW)/strap_trim.tcl
::mcrx_trim_close_straps
