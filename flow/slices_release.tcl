# Column slices removed

# Remove the column regions of global placement, so that repairs, the clock tree and the legalizer
# may put cells of any kind into the slices
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  if {[string match column_slice_* [$region getName]]} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
  }
}
puts "Column slices released: $released"
