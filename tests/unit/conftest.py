import os
import shutil
from pathlib import Path

# SDC helpers, as the Makefile sets them for runs outside pytest
if "SIGNOFF_SDC_TCL" not in os.environ and shutil.which("signoff"):
    os.environ["SIGNOFF_SDC_TCL"] = str(Path(shutil.which("signoff")).resolve().parent.parent / "sdc.tcl")
