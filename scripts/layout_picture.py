# Layout and congestion pictures drawn from a placed or routed DEF
import os
import re
import pya

# The platform's folder as the flow names it, else the installed flow's copy
platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform_dir, "lef")
lef_files = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef"]

sizes = {}
for name in lef_files:
    macro = None
    for line in open(os.path.join(lef_dir, name)):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

members = {}
groups = re.search(r"\nGROUPS \d+ ;(.*?)END GROUPS", text, re.S)
if groups:
    for entry in groups.group(1).split(";"):
        words = entry.split()
        if len(words) > 2 and words[0] == "-":
            for inst in words[2:]:
                if inst.startswith("+"):
                    break
                members[inst] = words[1]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("chalkline_mmu")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(
    ["die", "shared", "u_main", "u_check", "macro", "overflow_low", "overflow_mid", "overflow_high", "clock", "new"],
    start=1)}

# Cells named in the highlight file (one name a line), such as an ECO's new cells, are drawn
# on top in a colour of their own
highlight = set()
if globals().get("highlight_file"):
    highlight = set(open(highlight_file).read().split())
top.shapes(layers["die"]).insert(pya.DBox(*die))

components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
place = re.compile(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", re.S)
for entry in components.split(";"):
    match = place.search(entry)
    if not match or match.group(2) not in sizes:
        continue
    name, master, x, y, orient = match.groups()
    width, height = sizes[master]
    x, y = float(x) / scale, float(y) / scale
    if master.startswith("fakeram"):
        kind = "macro"
    else:
        kind = members.get(name, "shared")
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))
    if name.replace("\\", "") in highlight:
        top.shapes(layers["new"]).insert(pya.DBox(x - 0.3, y - 0.3, x + width + 0.3, y + height + 0.3))
    # Clock trunk, taps and tree buffers are drawn larger, so they show at this scale
    if re.match(r"clk_(root|trunk|feed|tap)|clkbuf", name):
        size = 2.5 if name.startswith("clk_") else 0.3
        top.shapes(layers["clock"]).insert(pya.DBox(x - size, y - size, x + width + size, y + height + size))

if congestion_file:
    report = open(congestion_file).read()
    pattern = re.compile(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for match in pattern.finditer(report):
        excess = int(match.group(1))
        kind = "overflow_low" if excess <= 1 else ("overflow_mid" if excess <= 3 else "overflow_high")
        top.shapes(layers[kind]).insert(pya.DBox(*(float(match.group(i)) for i in range(2, 6))))

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.clear_layers()
colors = {"die": 0x000000, "shared": 0x9aa5b1, "u_main": 0x3b7dd8, "u_check": 0x2ca25f, "macro": 0x555555,
          "overflow_low": 0xffd000, "overflow_mid": 0xff7a00, "overflow_high": 0xe00000, "clock": 0xd62728,
          "new": 0xff00ff}
shown = ["die", "macro"] + (["overflow_low", "overflow_mid", "overflow_high"] if congestion_file else ["shared", "u_main", "u_check", "clock"])
if highlight and not congestion_file:
    shown.append("new")
for kind in shown:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (list(layers).index(kind) + 1, index + 1)
    node.name = kind
    node.fill_color = colors[kind]
    node.frame_color = colors[kind]
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = 2000
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 20
view.save_image(out_file, width, height)
