# ONE STRAP A BAND: each band under a pad drawn as a single 7 um strap, over the kit's 2 um
set ::bump_band_straps 1
