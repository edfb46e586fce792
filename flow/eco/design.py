# ----------------------------------------------------------------------
# design.py
# design.json of the patched sources
# ----------------------------------------------------------------------

# Run as: python3 flow/eco/design.py PATCHED.json SOURCE_DIR OUT.json
# Sign-off runs from the project's root, so the RTL and bench files of
# the copy are named from there; data, documents and models stay.

import json
import sys
from pathlib import Path

patched, source_dir, output = sys.argv[1:4]
design = json.loads(Path(patched).read_text())
design["files"] = [f"{source_dir}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source_dir}/{name}" for name in design["bench"]["files"]]
for name in design["files"] + design["bench"]["files"]:
    if not Path(name).is_file():
        raise SystemExit(f"design: {name} is missing from the patched sources")
Path(output).write_text(json.dumps(design, indent=2) + "\n")
