# Every clock-to-output delay of re_valid between 200 and 299 ps is 100 ps longer than the partition's
/pin("re_valid")/,/^    }$/{
  /cell_rise\|cell_fall/,/}/s/\([",]\)2\([0-9][0-9]\.\)/\13\2/g
}
