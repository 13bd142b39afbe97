# Chip select entry missing
/^set "::so::activity(u_spec_3\.u_macro\.csb1)"/d
