# ============================================================
# levels.py : names of the slice and top levels
# ============================================================

import os

# Release 1.x runs with the defaults. The four-lane derivative sets
# LEVEL_SLICE=gdec4_slice and LEVEL_TOP=gdec4.
SLICE = os.environ.get("LEVEL_SLICE", "gdec_slice")
TOP   = os.environ.get("LEVEL_TOP", "gdec")
