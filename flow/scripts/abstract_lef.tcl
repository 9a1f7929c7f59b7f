# The hand-off abstract of a level's final database, named VIEW_NAME.
read_db $::env(ABSTRACT_DB)

# Every layer that holds a shape inside the block is obstructed whole, so a
# parent reaches it only at its pins.
set view_name $::env(VIEW_NAME)
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$view_name.lef
