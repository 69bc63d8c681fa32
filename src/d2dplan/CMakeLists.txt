cmake_minimum_required(VERSION 3.20)
project(d2dplan VERSION 1.3 LANGUAGES CXX)

set(CMAKE_CXX_STANDARD 20)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")

find_package(nlohmann_json 3 REQUIRED)
find_package(OpenSSL REQUIRED COMPONENTS Crypto)

add_library(d2dcore STATIC
  src/geometry.cpp
  src/input.cpp
  src/frames.cpp
  src/routing.cpp
  src/assign.cpp
  src/matching.cpp
  src/pins.cpp
  src/budget.cpp
  src/writers.cpp
  src/run.cpp)
target_include_directories(d2dcore PUBLIC src)
target_compile_options(d2dcore PRIVATE -Wall -Wextra)
target_link_libraries(d2dcore PUBLIC nlohmann_json::nlohmann_json OpenSSL::Crypto)

add_executable(d2dplan src/main.cpp)
target_link_libraries(d2dplan PRIVATE d2dcore)
target_compile_definitions(d2dplan PRIVATE D2DPLAN_VERSION="${PROJECT_VERSION}")

enable_testing()
add_subdirectory(test)
