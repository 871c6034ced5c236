import json
import shutil
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


# a copy of the RTL with one exact edit, and its file list in design order
@pytest.fixture
def edited_rtl(tmp_path):
    def edit(source_name, old, new):
        copy = tmp_path / "rtl"
        shutil.copytree(ROOT / "rtl", copy)
        source = copy / source_name
        text = source.read_text()
        assert text.count(old) == 1
        source.write_text(text.replace(old, new))
        files = json.loads((ROOT / "design.json").read_text())["files"]
        listing = tmp_path / "rtl.f"
        listing.write_text("".join(f"{copy / Path(name).name}\n" for name in files))
        return listing

    return edit
