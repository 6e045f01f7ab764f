# Unit boundaries kept through synthesis for the size by unit
#
# The front end names every instance's module after its path, so a pattern
# on the RTL module name keeps every instance of it. Wrappers of SRAMs and
# clock gates, the reciprocal seed table and the filter's interpolators have
# no unit of their own and flatten into their parents.
set unit_modules {
  vie_reset_sync
  vie_parser
  vie_config
  vie_warp
  vie_key
  vie_key_class
  vie_front
  vie_smooth
  vie_gather
  vie_gather_tags
  vie_gather_filter
  vie_blend
  vie_composite
  vie_outbuf
  vie_fabric
  vie_reset_link
  vie_async_fifo
  vie_sync
  vie_hist_control
  vie_hist_reader
  vie_hist_writer
  vie_line_fifo_in
  vie_line_fifo_out
  vie_fill_fabric
  vie_axi_master
}

foreach module $unit_modules {
  select -assert-any "${module}\$*"
  setattr -mod -set keep_hierarchy 1 "${module}\$*"
}
