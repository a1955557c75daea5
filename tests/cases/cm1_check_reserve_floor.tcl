# Reserve floor above the clock period

set reserve_floor 1000.0
