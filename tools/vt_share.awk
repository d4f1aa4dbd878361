# Threshold flavour share of a cell report
$NF ~ /_ASAP7_75t_SL$/ { slvt += $1 }
$NF ~ /_ASAP7_75t_L$/ { lvt += $1 }
$NF ~ /_ASAP7_75t_R$/ { rvt += $1 }
END {
  total = slvt + lvt + rvt
  printf "vt share: LVT %d, SLVT %d (%.1f%% of %d standard cells), RVT %d\n", lvt, slvt, 100 * slvt / total, total, rvt
  if (slvt > 0.28 * total) { print "vt share: SLVT above 28%"; exit 1 }
}
