import pya

# Variables from the command line (klayout -rd): def_file, lef_files, image_file
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 1600)
