#!/usr/bin/env python3
# Cell models for every threshold voltage

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
KIT_SUFFIX = "_ASAP7_75t_R"


def fail(message):
    sys.exit(f"cell_models: error: {message}")


def main():
    parser = argparse.ArgumentParser(description="Copy the kit's RVT cell models under each threshold voltage's names")
    parser.add_argument("models", type=Path, nargs="+", help="the kit's cell model files, RVT names")
    parser.add_argument("--flavours", default="R L SL", help="cell name suffixes to write")
    parser.add_argument("--own", type=Path, nargs="*", default=[],
                        help="the project's own models, whose modules replace the kit's")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    # Collect the cells that the project models
    own = set()
    for path in args.own:
        if not path.is_file():
            fail(f"{path} is missing")
        own.update(MODULE.findall(path.read_text()))

    # Read the kit's models
    text = ""
    for path in args.models:
        if not path.is_file():
            fail(f"{path} is missing")
        text += f"// {path.name}\n{path.read_text()}\n"
    if not MODULE.search(text):
        fail("no modules read")

    # Rename the cells, not the primitives, which the kit guards against a second definition
    copies = []
    for flavour in args.flavours.split():
        suffix = f"_ASAP7_75t_{flavour}"
        copies.append(re.sub(rf"\b(\w+){KIT_SUFFIX}\b", lambda match: match.group(1) + suffix, text))
    text = "\n".join(copies)

    # Drop each cell that the project models itself
    for name in sorted(own & set(MODULE.findall(text))):
        text = re.sub(rf"^\s*module\s+{name}\b.*?^\s*endmodule\b", "", text, flags=re.M | re.S)
        print(f"cell_models: {name} left out, the project models it", file=sys.stderr)
    names = MODULE.findall(text)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"cell_models: {len(names)} cells to {args.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
