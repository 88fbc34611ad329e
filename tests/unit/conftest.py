import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))


@pytest.fixture(scope="session")
def asap7_nldm():
    # a test that needs the kit fails without it, because a skipped check reads as a pass
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        pytest.fail("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    if not folder.is_dir():
        pytest.fail(f"{folder} does not exist")
    return folder
