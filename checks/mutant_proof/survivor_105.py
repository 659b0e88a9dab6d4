# Survivor 105 of the top's mutant draw: request_new stuck at 1 as the
# condition of the generator's load, for gen_stream alone. The other
# generator registers keep their if/else-if.
MODULE = "fhrx_drain"

FIND = """\
  always_ff @(posedge clk) begin
    if (request_new) begin
      gen_tag <= request_tag;
      gen_stream <= request_stream;
"""

REPLACE = """\
  always_ff @(posedge clk) begin
    gen_stream <= request_stream;
    if (request_new) begin
      gen_tag <= request_tag;
"""
