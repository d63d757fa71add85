# Rename the partition's hold buffers to a name that no repair step gives
s/\bhold\([0-9][0-9]*\)\b/patch\1/g
