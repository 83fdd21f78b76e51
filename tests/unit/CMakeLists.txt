# Planner unit tests
add_executable(sinope_unit
  main.cpp
  levels_test.cpp
  clusters_test.cpp
  orientation_test.cpp
  channel_test.cpp
  lengthen_test.cpp
  cone_test.cpp
  formats_test.cpp
  plan_test.cpp
  refit_test.cpp
  runs_test.cpp
  root_test.cpp
  clearance_test.cpp
  charge_test.cpp
  routing_env_test.cpp
  fit_limits_test.cpp
  choice_test.cpp
  sited_route_test.cpp)
target_compile_features(sinope_unit PRIVATE cxx_std_17)
target_include_directories(sinope_unit PRIVATE ${PROJECT_SOURCE_DIR}/src ${CMAKE_CURRENT_SOURCE_DIR})
target_link_libraries(sinope_unit PRIVATE sinope_planner)
target_compile_definitions(sinope_unit PRIVATE SINOPE_SOURCE_DIR="${PROJECT_SOURCE_DIR}")

# Register one CTest test per group of cases
foreach(group levels clusters orientation channel lengthen cone formats plan refit runs root clearance charge routing_env fit_limits choice)
  add_test(NAME unit.${group} COMMAND sinope_unit ${group}.)
endforeach()
