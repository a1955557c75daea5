# Clock targets that no built tree meets

set skew_limit 0.0
set port_window 0.0
