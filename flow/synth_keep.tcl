# keep every flip-flop
# Without this, synthesis merges flip-flops whose next states are equal bit for bit: the
# lanes' control copies that serve separate consumers, equal carries of the split sums, and
# read-data bits that always read alike. The rtl check then finds no partner for the merged
# registers of the RTL, nor for much of their fan-out.
setattr -set keep 1 {t:$*dff*}

# only the sign of the term unit's guard sum is read, so its other bits are left to be removed
setattr -unset keep w:guard_parts %ci1
