set ::so::libs [list "../../cells.lib" "fe_slice.lib"]
