"""Distinct DRC windows over several sign-off drc runs.

    $PYTHON_EXE tests/drc_windows.py DRC_FOLDER [DRC_FOLDER ...]

Each DRC_FOLDER is the drc folder of one run (build/signoff/NAME/drc, or that of a run with
--seed N and its own --out), holding one windowN.gds clip for each window of its draw. The
clips carry no name of their place, so a window is named by the centre of the bounding box
of its clipped shapes on the first of a few layers that it holds, in bins of 5 um. A clip
with none of them, or whose box is wider than a window, stops the count.
"""
import glob
import sys

import klayout.db as db

LAYERS = [(35, 0), (25, 0), (45, 0), (21, 0), (55, 0), (85, 0), (1, 0)]
BIN_UM = 5.0
WINDOW_UM = 30.0


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layer, datatype in LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > WINDOW_UM or box.height() > WINDOW_UM:
            continue
        return (round(box.center().x / BIN_UM), round(box.center().y / BIN_UM))
    return None


def main(folders):
    if not folders:
        sys.exit("usage: drc_windows.py DRC_FOLDER [DRC_FOLDER ...]")
    union = set()
    for folder in folders:
        clips = sorted(glob.glob(folder + "/window*.gds"))
        if not clips:
            sys.exit(f"FAIL drc_windows: no window clips in {folder}")
        keys = set()
        for clip in clips:
            key = window_key(clip)
            if key is None:
                sys.exit(f"FAIL drc_windows: no place found for {clip}")
            keys.add(key)
        print(f"{folder}: {len(clips)} clips, {len(keys)} distinct windows")
        union |= keys
    print(f"distinct windows over {len(folders)} draws: {len(union)}")


if __name__ == "__main__":
    main(sys.argv[1:])
