# Picture of a layout from its DEF: openroad -no_init -exit flow/image.tcl, with DEF and IMAGE set
source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# The supply grid and its pins are taken out of this session only, so that cells and macros show.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

# about 1,000 pixels over the die height
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr {$height / 1000.0}] $::env(IMAGE)
