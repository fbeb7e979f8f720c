# Lunette-LL power grid check

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl
lunette_check_supplies
lunette_check_grid fixed
lunette_write_sources $::env(RESULTS_DIR)/power_sources.toml
