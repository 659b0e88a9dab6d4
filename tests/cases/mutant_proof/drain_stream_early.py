# Not equivalent: gen_stream follows the request port on every cycle, so the
# beats after the first read banks of whatever stream the port shows.
MODULE = "fhrx_drain"

FIND = """\
  always_ff @(posedge clk) begin
    if (request_new) begin
      gen_tag <= request_tag;
      gen_stream <= request_stream;
"""

REPLACE = """\
  always_ff @(posedge clk) begin
    gen_stream <= drain_req_stream;
    if (request_new) begin
      gen_tag <= request_tag;
"""
