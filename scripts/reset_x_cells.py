#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]
MEMORY = "fakeram_256x64"
ORED_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
PLAIN_WRITE = "mem[addr_in] <= wd_in;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's verilog folder")
    parser.add_argument("--out", required=True, help="folder for the models")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # the kit models its RVT cells only; LVT and SLVT have the same functions under other names,
    # and the primitives are guarded, so their repeats are skipped
    modules = 0
    for flavour in FLAVOURS:
        parts = []
        for name in CELL_FILES:
            text = (kit / "stdcell" / name).read_text()
            found = len(re.findall(r"_ASAP7_75t_R\b", text))
            if not found:
                sys.exit(f"reset_x_cells: no RVT cell in {name}")
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        text = "\n".join(parts)
        modules += len(re.findall(r"^module ", text, re.M))
        (out / f"cells_{flavour}.v").write_text(text)

    # the kit's memory model ORs a write into the old word: store the written word
    text = (kit / f"{MEMORY}.v").read_text()
    if text.count(ORED_WRITE) != 1:
        sys.exit(f"reset_x_cells: the write of {MEMORY} is not as expected")
    (out / f"{MEMORY}.v").write_text(text.replace(ORED_WRITE, PLAIN_WRITE))

    files = [out / f"cells_{flavour}.v" for flavour in FLAVOURS] + [out / f"{MEMORY}.v"]
    (out / "models.f").write_text("".join(f"{path.resolve()}\n" for path in files))
    print(f"reset_x_cells: {modules} cell models in {len(FLAVOURS)} flavours and {MEMORY} in {out}")


if __name__ == "__main__":
    main()
