scan_replace

# scan_replace makes new instances, which leaves the exceptions on the old ones empty, so the constraints are read again from scratch
sta::clear_sta
read_sdc $::env(FBRX_SDC)
