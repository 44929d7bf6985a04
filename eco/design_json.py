#!/usr/bin/env python3
"""Design description of the patched copy, its paths into the copy."""
import json
import sys
from pathlib import Path

tree = Path(sys.argv[1])
design = json.loads((tree / "design.json").read_text())

# Point the sources, the bench and the model at the copy; the bench's case files stay in the checkout
design["files"] = [str(tree / name) for name in design["files"]]
design["inc"] = [str(tree / name) for name in design["inc"]]
design["bench"]["files"] = [str(tree / name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [str(tree / name) for name in design["bench"]["inc"]]
design["model"] = str(tree / design["model"])
print(json.dumps(design, indent=2))
