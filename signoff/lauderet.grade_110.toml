# Lauderet top level, standard grade (110 MHz): modes and the partition's own run

# Modes
# The grade's file sets the core period and the crossing bound ahead of the shared constraints.
[[mode]]
name = "func"
sdc = ["constraints/lauderet/grade_110.sdc", "constraints/lauderet/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lauderet/grade_110.sdc", "constraints/lauderet/shift.sdc"]

# Partition
# The LEF is the layout's run-time copy, with a gate area on every input for antenna repair. The levels check reads
# the partition's run of the same grade.
[[macro]]
name = "match_partition"
lef = "build/views/match_partition.lef"
gds = "build/match_partition/final/match_partition.gds"
lib = { slow = "build/match_partition/abstract/match_partition_slow.lib", typical = "build/match_partition/abstract/match_partition_typical.lib", fast = "build/match_partition/abstract/match_partition_fast.lib" }
report = "build/signoff/match_partition/report.json"

# Partition power in the top's power and drop analysis
# The partition's timing view carries no power, so each instance is loaded with the power of the partition's own
# sign-off run of this grade on the testbench's workload (9.76 mW). The summed drop check fails when this figure
# falls below that run's.
[power]
macro_mw.match_partition = 9.76
