# Every clock-to-output delay of re_valid between 200 and 299 ps is 50 ps longer than the partition's
/pin("re_valid")/,/^    }$/{
  /cell_rise\|cell_fall/,/}/{
    s/\([",]\)2\([0-9][0-9]\.\)/\1#2\2/g
    s/#20/25/g
    s/#21/26/g
    s/#22/27/g
    s/#23/28/g
    s/#24/29/g
    s/#25/30/g
    s/#26/31/g
    s/#27/32/g
    s/#28/33/g
    s/#29/34/g
  }
}
