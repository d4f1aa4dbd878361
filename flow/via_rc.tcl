# Via resistance for extraction

# The technology LEF gives the cut layers no resistance, so extraction would
# take every via as a short. Sign-off extracts with the kit's via values,
# which the platform's wire estimates also use (in kilohms there).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
