#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Mutations as source edits: file, module name of the copy, then text and
# replacement pairs, each of which must match exactly once. The sign-off draw
# numbers entry-data-other-states and entry-data-no-handshake 97 and 98 at
# the top, and stage13-open and swap-stuck 103 and 102 at the tile. Each edit
# changes only the logic that the drawn mutant changes.
# entry-data-hold is not in the draw and serves as a mutant that the bench
# kills. adapt-en-late is not in the draw either: the best-state search sends
# adapt_en a cycle late, so the first step of a sector takes the best state
# of the cycle before it, which holds no step.
MUTATIONS = {
    "entry-data-other-states": (
        "rtl/axi_regs.sv",
        "axi_regs_mutant",
        [
            (
                "              entry_data <= {wdata[1:0], staging};\n",
                "",
            ),
            (
                "      write_pulse <= 1'b0;\n\n      case (state)\n",
                "      write_pulse <= 1'b0;\n\n"
                "      if (state != WRITE_TAKE && core_rst_n && awvalid && wvalid && awaddr[12] && awaddr[2]) begin\n"
                "        entry_data <= {wdata[1:0], staging};\n"
                "      end\n\n"
                "      case (state)\n",
            ),
        ],
    ),
    "entry-data-no-handshake": (
        "rtl/axi_regs.sv",
        "axi_regs_mutant",
        [
            (
                "              entry_data <= {wdata[1:0], staging};\n",
                "",
            ),
            (
                "          wready_reg <= 1'b0;\n          if (!core_rst_n || !(awvalid && wvalid)) begin\n",
                "          wready_reg <= 1'b0;\n"
                "          if (awaddr[12] && awaddr[2]) begin\n"
                "            entry_data <= {wdata[1:0], staging};\n"
                "          end\n"
                "          if (!core_rst_n || !(awvalid && wvalid)) begin\n",
            ),
        ],
    ),
    "entry-data-hold": (
        "rtl/axi_regs.sv",
        "axi_regs_mutant",
        [
            (
                "              entry_data <= {wdata[1:0], staging};\n",
                "",
            ),
        ],
    ),
    "stage13-open": (
        "rtl/npml_tile.sv",
        "npml_tile_mutant",
        [
            ("valid[12] || !rst_n", "valid[12] || !1'b0"),
        ],
    ),
    "adapt-en-late": (
        "rtl/best_state.sv",
        "best_state",
        [
            ("adapt_en <= 16'(1) << best;", "adapt_en <= 16'(1) << best_15;"),
        ],
    ),
    "swap-stuck": (
        "rtl/npml_tile.sv",
        "npml_tile_mutant",
        [
            ("(valid[4] && start_4 && swap_4)", "(valid[4] && start_4 && 1'b0)"),
        ],
    ),
}


def mutate(name, out_dir):
    source, module, edits = MUTATIONS[name]
    text = (ROOT / source).read_text()
    original = Path(source).stem
    heading = re.compile(rf"^module {original} \(", re.M)
    if len(heading.findall(text)) != 1:
        sys.exit(f"mutate: module {original} not found once in {source}")
    text = heading.sub(f"module {module} (", text)
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: {name}: {old.strip()!r} found {count} times in {source}")
        text = text.replace(old, new)
    out_dir.mkdir(parents=True, exist_ok=True)
    target = out_dir / f"{module}.sv"
    target.write_text(text)
    print(f"mutate: {name} written to {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTATIONS))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    mutate(args.name, args.out)


if __name__ == "__main__":
    main()
