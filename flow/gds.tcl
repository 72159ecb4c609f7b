# GDS merge

source [file dirname [info script]]/settings.tcl

# Collect the layouts of the cells
set gds_files [lmap vt $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]

# Stream the final DEF with the platform's layer map
puts "gds: merging $build_dir/final.def with [llength $gds_files] cell libraries"
exec klayout -zz -r $root/flow/gds.py \
  -rd top=$top \
  -rd def_file=$build_dir/final.def \
  -rd out_file=$build_dir/final.gds \
  -rd tech=$klayout_tech \
  -rd lefs=$lefs \
  -rd gds_files=$gds_files \
  -rd allow_empty=[join $empty_gds_cells |] >@ stdout 2>@ stderr
