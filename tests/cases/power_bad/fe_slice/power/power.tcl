set ::so::libs [list "../../../power_good/cells.lib"]
