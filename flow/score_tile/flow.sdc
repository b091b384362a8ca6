# Flow additions to the tile constraints

source $::env(TILE_SDC)

# scan_en is left free here, so that placement and repair also see the shift
# paths into the scan inputs. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
