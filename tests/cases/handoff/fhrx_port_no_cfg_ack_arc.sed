# The clock arcs of cfg_ack name scan_en, so cfg_ack has no clock-to-output arc from core_clk
/pin("cfg_ack")/,/^    }$/s/related_pin : "core_clk"/related_pin : "scan_en"/
