# Release number of the d2d package

set release 1.3

test package_version {
  expect_equal "provided version" [package present d2d] $release
  expect_equal "indexed versions" [package versions d2d] [list $release]
}

test package_version_in_fresh_openroad {
  set result [openroad_run version {puts "version [package present d2d]"}]
  expect_ok $result
  if {![regexp -line {^version (\S+)$} [lindex $result 1] -> found]} {
    error "no version line in the child's log"
  }
  expect_equal "version in a fresh openroad" $found $release
}
