#!/usr/bin/env python3
"""Write a one-instance module of an SRAM macro, to see whether the macro set links it."""

import math
import re
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: macro_probe.py MACRO OUT.sv")
    name, out = sys.argv[1:]
    match = re.search(r"_(\d+)x(\d+)$", name)
    if not match:
        raise SystemExit(f"macro_probe: no shape in {name}")
    words, bits = int(match.group(1)), int(match.group(2))
    address_bits = max(1, math.ceil(math.log2(words)))
    text = f"""module macro_probe (
  input  logic                    clk,
  input  logic                    chip_enable,
  input  logic                    write_enable,
  input  logic [{address_bits - 1}:0]  address,
  input  logic [{bits - 1}:0] write_data,
  output logic [{bits - 1}:0] read_data
);

  {name} u_probe (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
"""
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
