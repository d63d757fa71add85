# Rename one hold buffer of the partition to a name that no repair step gives
s/\bhold3019\b/patch3019/g
