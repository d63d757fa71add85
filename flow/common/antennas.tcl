# Antenna repair on the global routes

# Keep a margin below the ratios
# Detailed routes come out longer than their guides, and a net repaired to the limit can break it again.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
