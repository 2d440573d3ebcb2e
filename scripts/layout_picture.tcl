# Layout picture from a DEF
# Environment: DEF, IMAGE, LEF_FILES (technology LEF first)

foreach lef $env(LEF_FILES) {
    read_lef $lef
}
read_def $env(DEF)

save_image -width 800 $env(IMAGE)
