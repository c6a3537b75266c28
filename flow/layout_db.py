import os
import re

import odb


def load(def_path=None):
    """Database of the kit's LEF views and a stage's DEF, from the flow's environment."""
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.environ["TECH_LEF"])
    for lef in os.environ["LEFS"].split():
        odb.read_lef(database, lef)
    if odb.read_def(database.getTech(), def_path or os.environ["LEVEL_DEF"]) is None:
        raise SystemExit(f"cannot read {def_path or os.environ['LEVEL_DEF']}")
    return database.getChip().getBlock()


def box_microns(block, box):
    scale = block.getDbUnitsPerMicron()
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


def core_box(block):
    """Bounding box of the placement rows, in microns."""
    rows = [row.getBBox() for row in block.getRows()]
    scale = block.getDbUnitsPerMicron()
    return [min(box.xMin() for box in rows) / scale, min(box.yMin() for box in rows) / scale,
            max(box.xMax() for box in rows) / scale, max(box.yMax() for box in rows) / scale]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def tcl_name(name):
    return "{" + name + "}"
