# A layout script that calls a tool's own command: the check must fail here
frob_layout -frob_option 1
# A word that only contains one of them is no hit: my_frob_layout_note, frob_layouts
