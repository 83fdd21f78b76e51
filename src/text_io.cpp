// Record files
#include "text_io.h"

#include <cerrno>
#include <cmath>
#include <cstdio>
#include <cstdlib>

#include "planner.h"

namespace sinope {

RecordReader::RecordReader(const std::string& path, const std::string& format, const std::string& version)
    : path_(path) {
  stream_.open(path);
  if (!stream_) throw InputError(path + ":0: cannot open file");

  // check the format line
  std::string line = format + " " + version;
  if (!next()) fail("empty file, expected '" + line + "'");
  if (keyword() != format) fail("expected format line '" + line + "', found '" + keyword() + "'");
  expect(1);
  if (field(0) != version)
    fail("unsupported version " + field(0) + " of " + format + ", this planner reads version " + version +
         " only; write the file again with the matching sinope");
}

bool RecordReader::next() {
  while (std::getline(stream_, text_)) {
    ++line_;
    size_t hash = text_.find('#');
    if (hash != std::string::npos) text_.erase(hash);
    if (!text_.empty() && text_.back() == '\r') text_.pop_back();

    // split on blanks
    tokens_.clear();
    starts_.clear();
    size_t position = 0;
    while (position < text_.size()) {
      while (position < text_.size() && (text_[position] == ' ' || text_[position] == '\t')) ++position;
      if (position >= text_.size()) break;
      size_t end = position;
      while (end < text_.size() && text_[end] != ' ' && text_[end] != '\t') ++end;
      starts_.push_back(position);
      tokens_.push_back(text_.substr(position, end - position));
      position = end;
    }
    if (!tokens_.empty()) return true;
  }
  return false;
}

double RecordReader::number(size_t index) const {
  const std::string& text = field(index);
  char* end = nullptr;
  errno = 0;
  double value = std::strtod(text.c_str(), &end);
  if (text.empty() || *end != '\0' || errno == ERANGE || !std::isfinite(value))
    fail("bad number '" + text + "' in field " + std::to_string(index + 1) + " of " + keyword());
  return value;
}

double RecordReader::positive(size_t index) const {
  double value = number(index);
  if (value <= 0) fail("field " + std::to_string(index + 1) + " of " + keyword() + " must be positive");
  return value;
}

double RecordReader::non_negative(size_t index) const {
  double value = number(index);
  if (value < 0) fail("field " + std::to_string(index + 1) + " of " + keyword() + " must not be negative");
  return value;
}

int RecordReader::integer(size_t index) const {
  const std::string& text = field(index);
  char* end = nullptr;
  errno = 0;
  long value = std::strtol(text.c_str(), &end, 10);
  if (text.empty() || *end != '\0' || errno == ERANGE || value < -1000000000 || value > 1000000000)
    fail("bad integer '" + text + "' in field " + std::to_string(index + 1) + " of " + keyword());
  return static_cast<int>(value);
}

void RecordReader::expect(size_t count) const {
  if (fields() < count)
    fail("missing field in " + keyword() + ": " + std::to_string(fields()) + " of " + std::to_string(count));
  if (fields() > count)
    fail("extra field in " + keyword() + ": " + std::to_string(fields()) + " for " + std::to_string(count));
}

void RecordReader::expect_at_least(size_t count) const {
  if (fields() < count)
    fail("missing field in " + keyword() + ": " + std::to_string(fields()) + " of at least " +
         std::to_string(count));
}

std::string RecordReader::rest(size_t index) const {
  std::string text = text_.substr(starts_.at(index + 1));
  while (!text.empty() && (text.back() == ' ' || text.back() == '\t')) text.pop_back();
  return text;
}

void RecordReader::fail(const std::string& reason) const { fail_at(line_, reason); }

void RecordReader::fail_at(int line, const std::string& reason) const {
  throw InputError(path_ + ":" + std::to_string(line) + ": " + reason);
}

std::string fixed(double value, int decimals) {
  char buffer[64];
  if (std::fabs(value) < 0.5 * std::pow(10.0, -decimals)) value = 0;
  std::snprintf(buffer, sizeof buffer, "%.*f", decimals, value);
  return buffer;
}

std::string general(double value) {
  char buffer[64];
  std::snprintf(buffer, sizeof buffer, "%.6g", value);
  return buffer;
}

std::ofstream open_output(const std::string& path) {
  std::ofstream stream(path);
  if (!stream) throw InputError(path + ":0: cannot write file");
  return stream;
}

void close_output(std::ofstream& stream, const std::string& path) {
  stream.close();
  if (!stream) throw InputError(path + ":0: write failed");
}

}  // namespace sinope
