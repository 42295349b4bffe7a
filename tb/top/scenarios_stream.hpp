// Stream scenarios
#pragma once

#include <string>

#include "bench.hpp"

namespace bench {

bool stream_script(const std::string& script);
Task<void> run_stream_script(Bench& bench, const std::string& script);

}  // namespace bench
