# KLayout reading options for the ASAP7 kit, shared by the streaming and image scripts

import os

import pya

MACROS = ("fakeram_256x64", "fakeram_256x128")
FLAVORS = ("L", "SL")


def load_options(platform):
    technology = pya.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology file names its LEF relative to a flow tree, so every LEF
    # is given here with its full path.
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for flavor in FLAVORS:
        lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
    for macro in MACROS:
        lef_files.append(os.path.join(platform, "lef", f"{macro}.lef"))
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [
        os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in FLAVORS
    ]
    return options
