#!/usr/bin/env python3
# Design description of a patched copy

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py COPY OUTPUT")
    copy = Path(sys.argv[1])
    design = json.loads((copy / "design.json").read_text())

    # Point the sources, the bench, the specification and the model into the copy
    prefix = str(copy) + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["spec"] = prefix + design["spec"]
    design["model"] = prefix + design["model"]
    for name in design["files"] + design["bench"]["files"] + [design["spec"], design["model"]]:
        if not Path(name).is_file():
            sys.exit(f"eco_design: {name} is missing")

    Path(sys.argv[2]).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {sys.argv[2]} for the copy in {copy}")


if __name__ == "__main__":
    main()
