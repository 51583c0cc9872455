#!/usr/bin/env python3
"""Deliberate test faults: a copy of the fakeram_256x128 model with one March C- fault in each of six banks.

Every fault sits at a word other than 0 and 255, so that only the read steps of the later March elements find it.
The faults are on only in a run with +march_faults, so one build serves the run on good memories too.

    bank  1  bit 3 of word 0x5A stuck at 0           found by an r1 read (elements 2 and 4)
    bank  3  bit 100 of word 0xA7 stuck at 1         found by an r0 read (elements 1, 3 and 5)
    bank  5  bit 64 of word 0x33 cannot rise         found by the r1 read of element 2
    bank  8  bit 127 of word 0xC4 cannot fall        found by the r0 read of element 3
    bank 10  a rise of bit 9 of word 0x80 sets bit 9 of word 0x7F to 1
             found only by a descending element: element 3 writes 0x80 before it reads 0x7F
    bank 11  a fall of bit 42 of word 0x20 sets bit 42 of word 0x21 to 0
             found only by an ascending element: element 2 writes 0x20 before it reads 0x21

BIST must report banks 1, 3, 5, 8, 10 and 11 and no others: BIST_RESULT 0xD2A.
"""

import argparse
import sys
from pathlib import Path

MEMORY = "reg [BITS-1:0] mem [0:WORD_DEPTH-1];"
WRITE = "mem[addr_in] <= wd_in;"

# bank: (kind, word, bit, aggressor word); kinds sa0, sa1, rise (cannot rise), fall (cannot fall),
# cf_up (a rise of the aggressor bit sets the victim bit to 1), cf_down (a fall sets it to 0)
FAULTS = {
    1: ("sa0", 0x5A, 3, None),
    3: ("sa1", 0xA7, 100, None),
    5: ("rise", 0x33, 64, None),
    8: ("fall", 0xC4, 127, None),
    10: ("cf_up", 0x7F, 9, 0x80),
    11: ("cf_down", 0x21, 42, 0x20),
}
KIND_CODES = {"sa0": 1, "sa1": 2, "rise": 3, "fall": 4, "cf_up": 5, "cf_down": 6}


def expected_result():
    return sum(1 << bank for bank in FAULTS)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", type=Path, default=Path("tb/fakeram_256x128.sv"))
    parser.add_argument("--out", type=Path)
    parser.add_argument("--expect", action="store_true", help="print the BIST_RESULT that the faults must give")
    arguments = parser.parse_args()
    if arguments.expect:
        print(f"{expected_result():03x}")
        return
    if arguments.out is None:
        sys.exit("march_faults: --out is needed")

    text = arguments.model.read_text()
    if text.count(MEMORY) != 1 or text.count(WRITE) != 1:
        sys.exit(f"march_faults: {arguments.model} does not have exactly one '{MEMORY}' and one '{WRITE}'")

    # Every bank is an instance of the same module, so the copy finds its bank by its own hierarchical name,
    # which holds g_bank[N]. in the RTL and in the netlists, escaped or not.
    finds = []
    for bank, (kind, word, bit, aggressor) in sorted(FAULTS.items()):
        tag = f"g_bank[{bank}]."
        finds.append(f"""
    for (index = 0; index + {len(tag)} <= 256; index = index + 1)
      if (path[8*index +: 8*{len(tag)}] == "{tag}") begin
        kind = {KIND_CODES[kind]};
        word = {word};
        bit_index = {bit};
        aggressor = {aggressor if aggressor is not None else 0};
      end""")
    checker = f"""

  // deliberate test faults, written by tests/faults/march_faults.py
  integer kind = 0;
  integer word = 0;
  integer bit_index = 0;
  integer aggressor = 0;
  reg [BITS-1:0] written;
  reg old_bit;

  initial begin : find_bank
    reg [8*256-1:0] path;
    integer index;
    path = 0;
    $sformat(path, "%m");
    if ($test$plusargs("march_faults")) begin{''.join(finds)}
    end
    if (kind != 0)
      $display("march_faults: %m has fault kind %0d at word 0x%02h bit %0d, aggressor word 0x%02h",
               kind, word, bit_index, aggressor);
  end

  // the word that a write leaves, with the fault of this bank applied
  function [BITS-1:0] fault_word(input [ADDR_WIDTH-1:0] address, input [BITS-1:0] old_word, input [BITS-1:0] new_word);
    begin
      fault_word = new_word;
      if (address == word) begin
        if (kind == 1) fault_word[bit_index] = 1'b0;
        if (kind == 2) fault_word[bit_index] = 1'b1;
        if (kind == 3 && old_word[bit_index] === 1'b0 && new_word[bit_index] === 1'b1) fault_word[bit_index] = 1'b0;
        if (kind == 4 && old_word[bit_index] === 1'b1 && new_word[bit_index] === 1'b0) fault_word[bit_index] = 1'b1;
      end
    end
  endfunction"""
    write = """begin
        written = fault_word(addr_in, mem[addr_in], wd_in);
        mem[addr_in] <= written;
        old_bit = mem[addr_in][bit_index];
        if (kind == 5 && addr_in == aggressor && old_bit === 1'b0 && written[bit_index] === 1'b1)
          mem[word][bit_index] <= 1'b1;
        if (kind == 6 && addr_in == aggressor && old_bit === 1'b1 && written[bit_index] === 1'b0)
          mem[word][bit_index] <= 1'b0;
      end"""
    text = text.replace(WRITE, write)
    text = text.replace(MEMORY, MEMORY + checker)
    text = text.replace("// Simulation model of the fakeram_256x128 macro",
                        "// Simulation model of the fakeram_256x128 macro, with deliberate test faults: written by\n"
                        "// tests/faults/march_faults.py, do not edit", 1)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"march_faults: wrote {arguments.out}, faults in banks {', '.join(str(b) for b in sorted(FAULTS))}, "
          f"BIST_RESULT 0x{expected_result():03x} with +march_faults")


if __name__ == "__main__":
    main()
